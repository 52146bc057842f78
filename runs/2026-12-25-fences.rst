.. ==============================================================
.. 2026-12-25-fences.rst
.. Texture fences, design rules on extracted wires and the top's audit
.. ==============================================================

========================================================================
Texture fences, design rules on extracted wires and the top's audit
========================================================================

1 Scope
=======

These runs took the top's static drop at the texture fences, a slew miss that the new layout
brought, two more attempts at the top's setup, the first whole sign-off run of the top with
``--record`` and the hand-off folder. The RTL is unchanged (frozen at commit 32d173d). Slack is
at SS with 5% OCV and the setup uncertainty, hold at FF. Overflow is that of the global route
after the clock tree. Every flow run used 8 threads. Runs named top-trial-* ran the flow's
stage scripts by hand into their own folders; the layout of run top-route-10 is the one that
make builds from this commit, and it equals top-trial-b and top-trial-e stage for stage
(section 3).

2 Drop at the texture fences
============================

On top-route-9 the worst VDD drop stood on row 202.5, just above the northern texture fence.
The fence held only the texture registers, so the cells that serve them alone were legalized
onto the nearest rows outside it: the inverter between the two stages of every bit (272 a
fence, from the scan flops' inverted output) and the repair, hold and clock buffers on their
inputs. In the fence's span the three rows above and below it held 351 buffers, most of them on
the texture registers' nets, and were 78% to 92% full. The top-route-9 rows, cell area over
the fence's 54 um::

   row (um)   full   cells
   189.81     92%    131 buffers (rebuffer*), 7 logic
   202.23     85%    110 buffers, 4 logic, 4 fab_clk leaf buffers
   202.50     81%    88 buffers, 23 logic, clkbuf_5_1__f_core_clk

The floorplan now lets each cell whose inputs and loads are all members of a fence join it, so
the global placer spreads the inverters among their registers, and before each legalization
after it (placement, the tree, global route and the routed ECO) a cell joins a fence when it
serves only members or is fed only by members and stands within 3 um of the fence
(``flow/common/fences.tcl``). The margin keeps the port buffers and the texture repeaters where
they are. In trial b the floorplan joined 544 cells (272 a fence), the placement stage 720 and
the tree stage 545. In top-route-10 the rows just outside the fences are 50% to 72% full over
the fences' span, partly with buffers of the spine's vertical buses, which cross the texture
band and serve no member (68 of them on row 202.23, 49.8% full).

3 Runs of the new flow
======================

================================  ============  ============  ============  ============
Figure                            top-route-9   top-trial-b   top-trial-d   top-route-10
================================  ============  ============  ============  ============
Placement, setup / global route   -98.2 /       -80.4 /       -76.1 /       as trial b
                                  -149.8        -111.0        -174.4
After the tree, setup             -132.0        -104.5        -112.4        as trial b
Overflow after the tree           7,563         3,236         7,808         as trial b
Setup at global route             -205.6        -200.2        -165.6        as trial b
Router iterations, violations     27, 0         41, 0         stopped       as trial b
Router time (wall, cpu)           40, 86 min    66, 170 min   n/a           as trial b
Flow's final setup / hold (FF)    -178.4 /      -161.8 /      n/a           -161.1 /
                                  +1.63         +4.98                       +5.05
================================  ============  ============  ============  ============

Trial b is the fence change alone. Its global route after the tree ended with no edge over
its full capacity (the last 3,236 tracks of overflow were edges over the adjusted capacity,
which the router may still fill), and its detailed route reached no violation after 41
iterations, but its violations stayed at 360 to 450 from iteration 10 to 20 in one 25 um
square in the middle of the spine (255 to 280 um by 135 to 160 um), which placement had filled
to 74.7% of its area against 68.6% on top-route-9. The router's time doubled, which CI pays
(section 7).

Trial d added to the fences a placement density target of 0.65 (0.70) and spine pins spread
over the rows' span instead of the span between the two slice columns. It was stopped during
detailed routing once trial b had routed: its overflow after the tree was 7,808 tracks. A
trial with the spine's outer M7 straps 2.7 um from the rows' ends (5.0 um), meant for the drop
at the rows' ends (section 5), was stopped at its global route: overflow after the tree 9,935
tracks, 3,112 of them at the spine's west edge against 757 in trial b.

The layouts that make builds are bit for bit those of the trials: in a clean clone at this
commit, make rebuilt the slice (its scripts' sums changed, not its layout: every stage's
database and its GDS equal those of signoff-slice-5's layout) and the top, whose databases
from the floorplan to the global route equal trial b's; the detailed route of trial b was then
taken as the route stage's output, and the ECO, finish, GDS and views were made by make. Its
ECO database and final DEF equal those of trial e, which ran the same stages by hand. The
slice's GDS was merged again on the way, with only its date records changed, and the sign-off
runs below read the GDS that signoff-slice-5 judged.

4 Design rules on extracted wires
=================================

The sign-off's electrical check of trial b (run top-b-1) failed on slew at nine scan enable
pins::

   fail slew/func/SS: 9 pins over; worst u_miss.hold_valid_q[3]$_SDFF_PP0_/SE 0.4471 ns
        (at most 0.32), u_miss.hold_free_q[2]$_SDFF_PP0_/SE 0.4466 ns (at most 0.32)

They lie on one scan enable net whose driver stands in the middle of the spine and whose
loads reach to the L1 request registers at the north edge: 228 um of routed wire. The tree
stage repairs the scan enable tree on placement wires, and the top's routed stage gets hold
repair alone, so nothing repaired it once it was routed. The routed stage now reads the slew
and capacitance violators on extracted wires and repairs those nets alone, with every other
net held untouched. On trial b's route (trial e) it found 3 nets and added 15 buffers and
resized 2 cells; the flow then reads no slew violator with the scan enable free.

5 Drop
======

==============================  =============  =============  =====================
Run (layout)                    VDD (%)        VSS (%)        Power (mW, TT)
==============================  =============  =============  =====================
top-layout-2 (top-route-9)      2.196          1.83           46.43
top-whole-3 (top-route-9)       2.298          2.067          46.43
top-b-1 (trial b)               1.609          2.143          44.31
top-e-1 (top-route-10)          1.448          1.703          44.31
==============================  =============  =============  =====================

On top-route-10 the worst VDD point is an input port buffer on the south edge (input39233,
230.8 um by 0.54 um) and the worst VSS point one row above it (input39015, 231.4 by 0.81 um);
the fences' edge rows follow at 1.43% (clkbuf_leaf_8_fab_clk on row 67.5). The own check at
1.25 times peak power, with the slice's share from signoff-slice-5, now passes::

   PASS  VDD: top 1.448% + slice 0.301% = 1.749% at peak power, 2.186% at 1.25 times (at most 3.0%)
   PASS  VSS: top 1.703% + slice 0.318% = 2.021% at peak power, 2.527% at 1.25 times (at most 3.0%)

The drop check read different figures on one layout with the same power in two runs
(top-layout-2 and top-whole-3 on top-route-9), and in trials b and e, whose layouts differ by
15 buffers and two resized cells, 0.16% (VDD) and 0.44% (VSS) apart. The VSS margin of
top-route-10 to the limit, 0.297%, is of the size of that spread. The rows along the south
edge hold the input ports' buffers and hold delay cells three rows deep (97% to 102% of the
rows' length at 220 to 226 um), and their rails are where a further margin would come from;
trial c, which moved the spine's outer straps from 5.0 to 2.7 um inside the rows' ends, was
stopped for its overflow (section 3).

6 Setup
=======

Two more attempts at the top's setup were judged and not taken:

* Repair on global routes. With the overflow of trial b at its adjusted capacity only, the
  global route ran without the congestion allowance, so the stage's normal repair could run
  (at 4 threads, from trial b's tree). Design rule repair on the global routes took the worst
  slack from -200.2 to -575 ps, setup repair brought it back to -326.7 ps, and the incremental
  global route then overflowed by 132,020 tracks and routed every net again. The run was
  stopped. The top's repair on global routes stays off.
* A later clock at the slices' pins. On top-layout-2 the paths into the slices miss by up to
  164.5 ps while the slices' inputs are reached at 165 ps against 445 ps at the top's fill
  registers, so delaying the slices' clock would help them. The paths out of the slices have no
  room for it: at SS the worst reads -14.2 ps (into u_order.report_next_q), and 12 of the 5,264
  slice outputs are within 25 ps. One clock pin serves both directions, so no skew helps.

With the fences, the top's setup at sign-off went from -164.5 ps over 2,644 endpoints (TNS
-118.3 ns, top-layout-2) to -147.1 ps over 1,727 endpoints (TNS -55.3 ns, top-e-1). The worst
paths are the same classes::

   -147.1   u_fill.spine_data_q[189] -> u_slice_0/fill_data[189]
   -143.5   u_fill.spine_data_q[118] -> u_slice_4/fill_data[118]
   -142.1   u_order.refill_item_q[30] -> u_order.refill_ready_q
   +117.3   tex_in[415] -> u_texture.first_q[415] (fab_clk)

Flat timing of top-route-10 with the eight routed slices (own check) reads -147.3 ps of setup
at SS in the functional mode, on the same path, whose end inside the slice is its return
SRAM's write data, and hold passes at SS (+17.0 ps) and FF (+4.9 ps) in both modes::

   u_slice_0/u_return_ram.u_ram/wd_in[189] (fakeram7_64x256) 1119.2 1266.5 -147.3 (VIOLATED)

Hold at the top's sign-off is +5.0 ps at FF, from the refill register into a successor row of
the order unit::

   Startpoint: u_order.refill_item_q[82]$_DFF_P_
   Endpoint: u_order.gen_slice_succ[4].gen_entry[13].row_q[7]$_DFF_P_
                                           0.0050   slack (MET)

The slice's worst paths are those of signoff-slice-5, unchanged: setup +1.8 ps at a clock
gate's enable and hold +9.6 ps at FF.

7 CI
====

A dry run of ``.ci/run`` from a clean clone at commit f288b6b, with an empty HOME (run ci-10),
passed in 1 h 53 min 49 s. It ran beside the DRC of top-route-10 (ten jobs), and during its
first hour beside top-e-1, top-whole-3 and the own checks, so its time on an idle machine was
not measured. Its flow figures equal those of top-route-10: the top's detailed route took the
same 41 iterations to 0 violations (548 violations at the 18th, as in trial b), and the flow's
figures at the end of it are -200.2 ps of setup and -28.6 ps of hold, both listed as pending.
The equivalence of both levels' last netlists passed, as did the early sign-off of both
placed levels. The CI run of the previous landing took 41 min 13 s; the fenced top's detailed
route, whose processor time doubled (section 3), adds to that.

8 Sign-off runs
===============

The whole run top-whole-3 (``--record``, 6 jobs) ran on top-route-9 at commit b9ba602, beside
the trials, from 16:36 to 20:13. It judged the timing audit for the first time: each of its
four checks passed every item but its own pending row, which listed it as not judged and is
now removed. The audit's two searches (one a mode) took 3 h 10 min each on one core. Its DRC
is clean. It wrote its figures to ``runs/signoff.csv``::

   FAIL  exceptions   3 of 4 items passed, 12947 s
         fail pending/*: nothing fails under the pending row lsq_top:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 12949 s
   FAIL  constrained  19 of 20 items passed, 12949 s
         note: timed by set_max_delay alone, with no port budget: core_rst_n
   FAIL  sdc          21 of 22 items passed, 12954 s
   PASS  drc          3 of 3 items passed, 12664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL lsq_top (not signed off): 23 passed; failed: clocks, sdc, constrained,
   exceptions; open: ir, slack

The DRC of top-route-10 (top-drc-5, ten windows at a time beside the CI run, 1 h 26 min) is
clean as well::

   PASS  drc          3 of 3 items passed, 5179 s
         note: the deck ran on 271 of the die's 1352 windows; --seed draws others
         note: 381551 markers lie in 15 rules that stock blocks break too, and are not judged

On top-route-10 the checks were run as top-e-1 (every check but the function checks, the DRC
and the timing audit, 4 jobs), top-e-levels (the levels check) and top-drc-5 (the DRC). A run
of the timing audit on top-route-10 (top-e-audit) was started and stopped before its searches,
since at about three hours on one core it could not end within the session:

======================  ===========================  ===========================
Check                   top-whole-3 (top-route-9)    top-e-1 (top-route-10)
======================  ===========================  ===========================
Setup, SS               -164.5 ps, 2,644 endpoints   -147.1 ps, 1,727 endpoints
Hold, every corner      +1.5 ps                      +5.0 ps
Drop, VDD / VSS         2.298% / 2.067%              1.448% / 1.703%
Drop at 1.25 times      not run                      2.186% / 2.527% (own check)
Power, TT               46.43 mW                     44.31 mW
Electrical              pass                         pass (fails on trial b)
Routing, LVS            pass                         pass
Gate-level simulation   24 of 24                     24 of 24
Equivalence, RTL        pass                         pass
Levels, goals           pass                         levels pass; die area and
                                                     aspect pass, bench goals
                                                     not run in top-e-1
DRC                     clean                        clean (top-drc-5)
Timing audit            pass                         not run (stopped, see below)
Flat setup / hold       not run                      -147.3 ps / +4.9 ps (FF)
======================  ===========================  ===========================

The first top-e-1 run failed the levels check, because make had merged the slice's GDS again
and its date records no longer matched the GDS that signoff-slice-5 judged; with that GDS in
place the check passes (top-e-levels). The bench's goals (accept rate, latency and group
return) need the bench's own figures, which top-e-1 did not run; they pass in top-whole-3 on
the same RTL and bench. BIST on the final netlists: the gate-level check ran the bench's
``bist`` and ``bist_fault`` runs on each level's final netlist from three random starts and from
all ones, and each ended ``BENCH PASS`` (top-e-1 for the top, signoff-slice-5 for the slice),
for example on the top::

   INFO test bist seed 1 core period 0.8333 ns
   BENCH PASS
   INFO test bist_fault seed 1 core period 0.8333 ns
   BENCH PASS

9 Hand-off
==========

FILL

10 Not run or not judged
========================

* No whole sign-off run of the top on top-route-10: its checks were run as the runs of
  section 8, and ``runs/signoff.csv`` holds the figures of top-whole-3 on top-route-9.
* The function checks (bench, coverage, mutants, design, lock) were not run again for
  top-route-10; they judge the RTL and bench, which are those of top-whole-3.
* The timing audit on top-route-10 (top-e-audit was stopped); it passed on top-route-9.
* The release, since the top is not closed.
* A fix for the drop on the south edge's rows: the trial with the outer straps nearer the
  rows' ends was stopped at its global route (section 3).
