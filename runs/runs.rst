====
Runs
====

1 Run table
===========

Each run that decided something is listed below, oldest first. Slack is at SS with 5% OCV and
the setup uncertainty. For placement runs it is on placement wires and, after the slash, on
global-route wires, and hold is before any clock tree. For later stages it is the stage's own
figure, with hold at FF. The DRC count is the router's.

===============  =========  =====================  ===============  ===========  ========  ==========  ============================
Run              Level      Stage reached          WNS (ps)         TNS (ns)     Hold      Overflow    Area or cells
===============  =========  =====================  ===============  ===========  ========  ==========  ============================
slice-trial-1    slice      global route           -276 / -286      -401 / -534  n/a       2,847       first RTL, no repair
slice-trial-8    slice      global route           -28 / -85        -3.5 / -37   -7.6      4,301       38,496 cells, 59.5% util.
slice-place-2    slice      global route           -81 / -131       -13 / -88    -7.6      5,223       38,359 cells, 59.2% util.
top-place-1      top        global route           -512 / -503      -358 / -484  -7.8      39,922      18,116 flops, spine 83.4%
top-place-2      top        global route           -294 / -358      -325 / -449  -7.7      40,653      55,398 cells, spine 84.2%
slice-place-3    slice      global route           -67 / -162       -18 / -133   +11.8     3,631       ports buffered at the edge
top-place-3      top        global route           -334 / -422      -323 / -447  -7.8      33,113      57,475 cells, spine 81.5%
bench-1          both       RTL bench, 11 runs     n/a              n/a          n/a       n/a         all pass
mutants-1        both       RTL mutants            n/a              n/a          n/a       n/a         top 27/30, 19/20; slice
                                                                                                       27/30, 15/20
equiv-1          both       equivalence            n/a              n/a          n/a       n/a         slice placed and top
                                                                                                       synthesized netlists pass
bench-2          both       RTL bench, 11 runs     n/a              n/a          n/a       n/a         37 entries, all pass
slice-place-4    slice      global route           0 / -19          n/a / -0.03  +11.7     1,424       37 entries, 28,056 cells
slice-place-9    slice      global route           0 / 0            0 / 0        +12.3     1,037       28,866 cells, 54.4% util.
top-place-4      top        global route           -128 / -237      -12 / -45    -7.7      3,067       51,835 cells, spine 75.8%
top-place-5      top        global route           -87 / -141       -7.8 / -32   -7.7      31,044      50,978 cells, spine 77.3%
slice-route-1    slice      sign-off, old outline  +17.0            0            +11.3     0 DRC       29,090 cells, 44.7% util.
final-1          slice      GDS and views          -14.3            -0.12        +9.9      0 DRC       34,646 placed, 66.9% util.
final-1          top        clock tree             -90.6            -17.4        -75.7     45,891      52,921 cells, spine 83.8%
signoff-slice-1  slice      whole sign-off         -14.0            n/a          passed    0 DRC       see the record
top-route-1      top        clock tree             -93.7            -12.8        -2.4      1,110       grt overflow 95,831
gatesim-2        slice      netlist simulation     n/a              n/a          n/a       n/a         24 of 24 pass
final-2          slice      GDS and views          -13.4            -0.07        +9.6      0 DRC       19 hold buffers taken out
signoff-slice-2  slice      whole sign-off         -6.1             n/a          +9.4      0 DRC       27 passed, open: slack
top-route-2      top        global route           -89.5 (cts)      -10.98       -1.7      26,250      3,075 hold cells
top-route-3      top        first router pass      -114.5 (cts)     -22.60       +0.02     21,783      660,484 faults, stopped
final-3          slice      GDS and views          -13.8            -0.06        +10.0     0 DRC       373 hold buffers taken out
top-route-4      top        GDS, with faults       -111.4 (cts)     -13.32       +0.85     27,332      377,289 router faults
bench-3          both       RTL bench, mutants     n/a              n/a          n/a       n/a         slice 28/30 19/20, top
                                                                                                       29/30 19/20
signoff-slice-3  slice      whole sign-off         +1.8             0            +9.6      0 DRC       SIGNOFF PASS
signoff-top-1    top        whole sign-off         -195.2           -77.76       -7.2      27,332      SIGNOFF FAIL, see the
                                                                                                       record
bench-4          both       RTL bench, mutants     n/a              n/a          n/a       n/a         counterexample cases, 26.0 s
top-route-5      top        GDS, with faults       -127.0 (cts)     -20.68       +0.95     26,631      192,460 router faults, new grid
spine-1 to 18    top        global route           see the record   n/a          n/a       7,783 to    grid, channel, clock spacing
                                                                                           35,341      and repair trials
top-route-6      top        GDS, three passes      -114.7 (cts)     -14.42       +1.12     9,601       664 router faults
top-route-7      top        GDS and views          -251.5           -101.05      -24.5     9,601       0 DRC, 108,970 um2 with
                                                                                                       slices, spine 69.3%
signoff-top-2    top        whole sign-off,        -246.0           n/a          -26.0     n/a         stopped in its DRC, no
                            stopped                                                                    record
top-route-8      top        GDS and views          -255.4           -103.56      +3.1      9,601       0 DRC, 4,773 routed hold
                                                                                                       cells
top-layout-1     top        layout checks          -249.2           n/a          +0.8      n/a         hold met, drop 4.66% and
                                                                                                       5.68%
top-new-1        top        global route,          -111.2 (cts)     -29.19       +1.3      81,865      candidate RTL with row copies,
                            stopped                                                                    not taken
top-route-9      top        GDS and views          -178.4           -155.06      +1.6      7,563       0 DRC, 4,080 routed hold
                                                                                                       cells, port registers, grid
top-layout-2     top        layout checks          -164.5           -118.3       +1.5      n/a         hold met, drop 2.196% and
                                                                                                       1.83%, 21 passed
flat-2           both       flat timing            -155.8           n/a          +1.5      n/a         hold met in both modes
final-4          slice      final report only      -4.1             -0.01        +10.0     0 DRC       SDC read again with wires,
                                                                                                       layout unchanged
ci-8             both       CI dry run             -205.6 (route)   n/a          -14.7     7,563       passed in 54 min 43 s at
                                                                                                       91fd145, beside other runs
signoff-slice-4  slice      whole sign-off         +1.8             0            +9.6      0 DRC       gatesim failed on a bench
                                                                                                       check, fixed
signoff-slice-5  slice      whole sign-off         +1.8             0            +9.6      0 DRC       SIGNOFF PASS, recorded
top-drc-4        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-9
top-levels-2     top        levels check           n/a              n/a          n/a       n/a         passes on signoff-slice-5
top-trial-b      top        GDS, by hand           -161.8           -80.80       +5.0      3,236       fences take their cells, 41
                                                                                                       router iterations
top-trial-grt    top        global route repair,   -326.7 (grt)     n/a          n/a       132,020     repair on global routes,
                            stopped                                                                    not taken
top-trial-c      top        global route, stopped  -118.7 (cts)     -17.89       +1.0      9,935       outer straps 2.7 um from
                                                                                                       the rows' ends, not taken
top-trial-d      top        detailed route,        -112.4 (cts)     -10.33       +1.1      7,808       density 0.65, pins over the
                            stopped                                                                    rows, not taken
top-b-1          top        layout checks          -148.1           -55.1        n/a       n/a         VDD 1.609%, VSS 2.143%, slew
                                                                                                       failed, stopped after ir
top-trial-e      top        ECO and final, by      -161.1           -81.27       +5.1      3,236       3 nets repaired on extracted
                            hand                                                                       wires
top-route-10     top        GDS and views          -161.1           -81.27       +5.1      3,236       equals top-trial-e, built
                                                                                                       by make at f8420a2
top-whole-3      top        whole sign-off,        -164.5           -118.3       +1.5      n/a         top-route-9: audit and DRC
                            recorded                                                                   pass, FAIL on stale rows
top-e-1          top        layout checks          -147.1           -55.3        +5.0      n/a         drop 1.448% and 1.703%, 15
                                                                                                       passed
top-e-levels     top        levels check           n/a              n/a          n/a       n/a         passes with the judged GDS
top-drc-5        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-10
top-e-audit      top        timing audit,          n/a              n/a          n/a       n/a         not judged
                            stopped
handoff-2        both       hand-off views         n/a              n/a          n/a       n/a         manifests at f8420a2
ci-10            both       CI dry run             -200.2 (route)   n/a          -28.6     3,236       passed in 1 h 53 min 49 s at
                                                                                                       f288b6b, beside a DRC run
top-flavour-t1   top        routed ECO, trial      -72.5 (est.)     -0.52        +5.2      n/a         1,075 router violations,
                                                                                                       swap before the route
top-flavour-t7   top        routed ECO, trial      n/a              n/a          n/a       n/a         earlier fill gate, stopped
                                                                                                       at 685 violations
top-flavour-t8   top        GDS, trial             -52.3            -0.34        +1.1      8,211       earlier fill gate at the
                                                                                                       tree, not taken
t8-slack         top        slack check            -47.0            -0.23        -0.04     n/a         14 setup and 1 hold ends
                                                                                                       miss on trial t8
top-route-11     top        GDS and views          -64.3            -2.83        +5.2      3,236       11,360 SLVT swaps, built by
                                                                                                       make at 59bb7db
top-f-1          top        layout checks          -52.3            -1.72        +5.0      n/a         VSS drop 2.14% (slices
                                                                                                       counted), 17 passed
top-f-ir         top        power and drop         n/a              n/a          n/a       n/a         VSS 2.1437% again, 227.33
                                                                                                       mW with the slices
top-drc-6        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-11
top-f-levels     top        levels check           n/a              n/a          n/a       n/a         passes with the judged GDS
handoff-3        both       hand-off views         n/a              n/a          n/a       n/a         manifests at 3aa9bcb
ci-11            both       CI dry run             -200.2 (route)   n/a          -28.6     3,236       passed in 1 h 35 min 25 s at
                                                                                                       768fee6, beside sign-off
band-1           top        detailed route,        -287.0 (GR)      -171.91      -30.5     9,729       south band in the grid
                            stopped                                                                    stage, placement changed
band-2           top        detailed route         -238.0 (route)   -147.47      -24.4     n/a         1,827 router violations,
                                                                                                       band's patches missing
t9               top        clock tree, stopped    -166.0           -26.57       +0.9      n/a         earlier fill gate at the
                                                                                                       tree, band-2's placement
band-3           top        routed ECO, stopped    -160.9 (ECO)     -80.92       +4.1      7,356       route clean in 3 calls, ECO
                                                                                                       1,417 violations
t10              top        routed ECO, trial      n/a              n/a          n/a       n/a         band-3's ECO in 3 calls:
                                                                                                       1,417, 1,416, 1,416
ci-14            both       CI dry run             -200.2 (route)   n/a          -28.6     3,236       passed in 1 h 26 min 22 s at
                                                                                                       9177adf, top's route as
                                                                                                       top-route-11's, one call
base-slice       slice      placement, views       n/a              n/a          n/a       n/a         frozen RTL at 0ab1819: 66.9%
                                                                                                       placed, for comparison
final-5          slice      GDS and views          -4.5             -0.02        +5.7      0 DRC       fill hold, make at bb98096,
                                                                                                       69.2% placed
signoff-slice-6  slice      whole sign-off         +10.5            0            +4.1      0 DRC       SIGNOFF PASS, recorded, old
                                                                                                       bench
top-try-1        top        placement, stopped     -88.4 / -141.6   n/a          +8.2      8,580       arbiter read the grant
                                                                                                       register, make at 190b049
top-route-12     top        routed ECO, stalled    -253.2 (GR)      -191.83      -11.5     9,658       route clean in two calls,
                                                                                                       ECO 21,381 violations
top-route-13     top        global route, stopped  -299.4 (GR)      -202.79      -3.4      33,199      hold 30 ps at the tree,
                                                                                                       18,419 hold buffers
eco-all          top        routed ECO, failed     n/a              n/a          n/a       n/a         every net routed again:
                                                                                                       8,933 violations
t11 to t11g      top        routed ECO, trials     n/a              n/a          n/a       n/a         hold repairs at 5 and 0 ps:
                                                                                                       600 to 2,647 violations
t11g2            top        routed ECO, trial      n/a              n/a          n/a       n/a         36 delay cells, 0
                                                                                                       violations, not taken
top-route-14     top        GDS and views          -122.4           -4.45        -7.5      9,658       no routed hold repair,
                                                                                                       16,674 SLVT, make at 6361ddc
top-g-1          top        layout checks          -112.1           -2.50        -7.8      n/a         hold 59 ends, VSS 2.59%,
                                                                                                       gatesim 24/24; audit unfinished
top-drc-7        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-14, 50 min
ci-15            both       CI dry run             -253.2 (route)   n/a          -11.5     9,658       passed in 1 h 1 min 7 s at
                                                                                                       423c9cc, beside top-g-1
top-g-own        top        own checks             -109.8 (flat)    -14.43       -9.1      n/a         flat hold misses, SLVT
                                                                                                       17.7%, sims pass
top-g-3          top        bench, mutants         n/a              n/a          n/a       n/a         29/30 and 19/20 with the
                                                                                                       extended barrier_order
signoff-slice-7  slice      whole sign-off         +10.5            0            +4.1      0 DRC       SIGNOFF PASS, recorded,
                                                                                                       bench of acc9c5a
top-g-4          top        drop, levels, goals    n/a              n/a          n/a       n/a         VSS 2.6011%, 1.25x 3.517%;
                                                                                                       levels and goals pass
ci-16            both       CI dry run             -253.2 (route)   n/a          -11.5     9,658       passed in 54 min 52 s at
                                                                                                       acc9c5a
pins-slice       slice      GDS and views          -6.8             -0.01        +9.5      0 DRC       frozen pin places, 5 ps inner
                                                                                                       margin, 68.8% placed
signoff-slice-8  slice      whole sign-off,        n/a              n/a          n/a       0 DRC       slack, audit, drop, bench
                            stopped                                                                    passed; stopped, not taken
pins-top         top        detailed route         -105.9 (cts)     -12.36       +0.95     18,532      1,510 router violations
                                                                                                       after three calls
virtual-slice    slice      detailed route         +28.9 (place)    0            n/a       n/a         no kept placement repair,
                                                                                                       68.3%, 22 violations
virtual-top      top        global route           -749 / -1,841    -121.78      +9.1      n/a         no kept placement repair,
                                                                                                       stopped
final-5          slice      GDS and views          -4.5             -0.02        +5.7      0 DRC       built again by make at
                                                                                                       44bb2b2, views equal
signoff-slice-9  slice      whole sign-off         +10.5            0            +4.1      0 DRC       SIGNOFF PASS, recorded
top-route-15     top        GDS and views          -122.4           -4.50        +1.9      9,658       62 delay cells at 2 ps,
                                                                                                       make at 44bb2b2
top-h-1          top        layout checks          -112.1           -2.52        -0.7      n/a         hold 5 ends behind slice 2,
                                                                                                       VSS 2.60%
top-drc-8        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-15
top-route-16     top        GDS and views          -123.3           -4.52        +2.5      9,658       115 delay cells, 6 ps behind
                                                                                                       slices
top-i-2          top        layout checks          -112.9           -2.52        +1.5      n/a         hold met in both modes,
                                                                                                       gatesim 24/24, 20 passed
top-i-slack      top        slack check            -112.9           -2.52        +1.5      n/a         open rows only, with the
                                                                                                       current pending list
top-i-drc        top        DRC                    n/a              n/a          n/a       n/a         clean on top-route-16
top-i-ir         top        power, drop, levels    n/a              n/a          n/a       n/a         VSS 2.6011%, 237.23 mW,
                                                                                                       levels pass
top-i-own        top        own checks             -110.6 (flat)    -14.31       +1.1      n/a         flat hold met, SLVT 17.7%,
                                                                                                       sims pass
top-i-audit      top        timing audit,          n/a              n/a          n/a       n/a         func searches done in 1 h
                            unfinished                                                                 37 min, shift not finished
skew-1           top        detailed route,        -254.9 (grt)     -196.36      -23.5     n/a         earlier fill and dispatch
                            stopped                                                                    gates at the tree, 5,124
                                                                                                       violations after two calls
band-4           top        placement, stopped     n/a              n/a          n/a       n/a         no gap for the south band's
                                                                                                       straps between the pins
margin-slice     slice      detailed route,        n/a              n/a          n/a       n/a         5 ps setup margin in every
                            stopped                                                                    repair, 3 to 9 violations
rebuild-16       top        GDS and views          -123.3           -4.52        +2.5      9,658       top-route-16 built again by
                                                                                                       make at 93ac3c8, equal
slice-eco        slice      ECO, views and GDS     -4.5             -0.02        +5.65     0 DRC       28 SLVT twins on 3 inner
                                                                                                       paths, view 824.37 ps
slice-eco-t1     slice      frozen, slack, goals   +17.0            0            +4.1      n/a         frozen 19 of 19, slack pass
skew-2           top        routed ECO, trial      -218.0 (pre-     -161.93      -24.9     n/a         fill and dispatch gates 2
                                                   swap)                                               buffers earlier, 179 delay
                                                                                                       cells, 1,980 violations
skew-3           top        routed ECO, trial      -223.4 (pre-     -157.62      -39.8     n/a         fill gate 3 buffers earlier,
                                                   swap)                                               105 delay cells, 3,098
                                                                                                       violations after one call
top-j-audit      top        timing audit,          n/a              n/a          n/a       n/a         both modes side by side,
                            stopped                                                                    stopped after about 1 h 30
                                                                                                       min for the ECO's whole run
lsq_slice_eco    slice      whole sign-off         +17.0            0            +4.1      0 DRC       SIGNOFF PASS, recorded
top-eco-1        top        whole sign-off,        n/a              n/a          n/a       n/a         frozen table refused: its
                            stopped                                                                    start is the final layout
top-eco-2        top        whole sign-off,        -112.9           -2.52        n/a       n/a         minimum period met; its
                            stopped                                                                    name kept the pending rows
                                                                                                       out
lsq_top_eco      top        whole sign-off         -112.9           -2.52        +1.5      0 DRC       SIGNOFF OPEN, 27 passed,
                                                                                                       audit passed, recorded
eco-own          top        own checks             -110.6 (flat)    -14.31       +1.1      n/a         on lsq_top_eco and
                                                                                                       lsq_slice_eco, sims pass
make-signoff-1   both       make signoff, clean    -112.9           -2.52        +1.5      0 DRC       slice SIGNOFF PASS, top
                            clone, ECOs included                                                       SIGNOFF OPEN, own checks
                                                                                                       pass or pending, 3 h 27 min
ci-17            both       CI dry run             -253.2 (route)   n/a          -11.5     9,658       passed in 56 min 7 s at
                                                                                                       b4a6fe0, empty HOME
decode-1         slice      GDS and views          -28.6            -0.29        +7.8      0 DRC       write choice after the
                                                                                                       decode, not taken
budget-1         slice      detailed route,        -69.5 (cts)      n/a          n/a       n/a         inputs 45%, fill data 55%,
                            stopped                                                                    1,036 violations
budget-2         slice      GDS and views          -38.1            -1.55        +9.9      0 DRC       budget-1, 1 um halos, 67.8%
budget-3         slice      GDS and views          -35.4            -1.67        +8.1      0 DRC       0.5 um halos, inputs 40%
budget-4         slice      GDS and views          -24.4            -0.11        +7.1      0 DRC       0.5 um halos, fill data 50%
halo-1           slice      GDS and views          -7.7             -0.03        +10.2     0 DRC       1 um halos, 67.1% placed
halo-2           slice      GDS and views          -22.0            -0.08        +7.2      0 DRC       0.5 um halos, 66.1% placed
halo-3           slice      GDS and views          -4.9             -0.01        +9.7      0 DRC       halo-2 with a 5 ps setup
                                                                                                       margin, 66.1%, taken
lead-1           top        GDS and views          -101.3           -5.23        +1.6      4,509       slices' pins 220 ps early
                                                                                                       at placement, old slice
lead-2           top        global route, stopped  -137.5 (cts)     -49.72       n/a       11,340      the same at 90 ps
skew-4           top        global route           -225.5 (GR)      -174.84      -7.2      10,998      tree skew limit 120 ps,
                                                                                                       old slice
margin-top       top        global route           -109.2 (cts)     -29.49       +0.9      9,486       lead-1, repair 50 ps past
                                                                                                       setup
grt-repair       top        detailed route,        -156.3 (GR)      -127.36      +0.6      4,509       lead-1 with repair on
                            stopped                                                                    global routes, 279+ faults
keep-1, keep-2   top        placement              n/a              n/a          n/a       n/a         less kept placement repair,
                                                                                                       71.7% or more area
top-s-1          top        GDS and views          -60.4            -0.52        +2.7      2,701       on halo-3's slice, spine
                                                                                                       71.1% placed, taken
top-s-2          top        GDS and views          -79.8            -2.58        +2.0      5,804       top-s-1 with lead-1's lead
area-1 to 4      top        placement              n/a              n/a          n/a       n/a         spine 70.8% to 72.2%
top-s-1-slack    top        slack check            -49.8            -0.35        +1.8      n/a         21 ends miss, slice after
                                                                                                       its ECO
ci-18            both       CI dry run             -220.6 (route)   n/a          -10.8     2,701       passed in 28 min 8 s at
                                                                                                       1aa6ff4, empty HOME, beside
                                                                                                       the top's sign-off
make-signoff-2   both       make signoff, clean    -49.8            -0.35        +1.8      0 DRC       record checks fail, top
                            clone, ECOs included                                                       open on setup and drop,
                                                                                                       port check, 2 h 52 min
record-slice     slice      placement, routing,    +5.5             0            +6.6      n/a         new figures written with
                            power, slack                                                               --record
record-top       top        placement, routing,    -49.8            -0.35        +1.8      n/a         new figures written with
                            power, size, slack                                                         --record
===============  =========  =====================  ===============  ===========  ========  ==========  ============================

``signoff.csv`` holds the main figures of the sign-off runs signoff-slice-9 (rows
``lsq_slice``), record-slice (rows ``lsq_slice_eco``) and record-top (rows ``lsq_top``, the
run taking the level's name), as the sign-off command's ``--record`` option writes them; the
top's power counts each slice with its own run's power. The run records are
"First trial of both levels at full size" (through bench-2), "Entry count, RTL freeze and the
first routed slice" (slice-place-4 to gatesim-2), "Slice timing closure and the top's first
routed layout" (final-2 to bench-4), "Spine congestion of the top and its first clean route"
(top-route-5 to top-layout-1), "Closure runs of the top: buses, ports, grid and audits"
(top-new-1 to top-levels-2), "Texture fences, design rules on extracted wires and the top's
audit" (from top-trial-b), "SLVT twins on the routed top's late paths" (from top-flavour-t1),
"Straps at half the rail run in the top's south rows" (band-1 to ci-14), "Barrier
completion, fill hold and checks in shift mode" (base-slice to ci-16), "Hold of the routed
top, and the slices' pins" (pins-slice to top-i-audit) and "The slices' minimum period by ECO,
and earlier clocks at the top" (from skew-1), "The whole sign-off by make, with the ECOs"
(make-signoff-1) and "The mended RTL's layout, with narrower halos in the slice" (decode-1 to
record-top); the
drop of both levels is in "Static drop of both levels at 1.25 times peak power".
