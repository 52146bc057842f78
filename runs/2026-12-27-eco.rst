.. ==============================================================
.. 2026-12-27-eco.rst
.. The slices' minimum period by ECO, and earlier clocks at the top
.. ==============================================================

================================================================
The slices' minimum period by ECO, and earlier clocks at the top
================================================================

1 Scope
=======

The layout of the mended RTL (top-route-16 on slice final-5) still missed four of the figures
that the frozen RTL's layout had reached: setup at the top, the minimum period at the slices'
clock pins, the static drop on VSS and the utilization of the spine's rows and of the slice.
Its sign-off run top-i-2 is the failing case, with these lines:

::

    FAIL  slack        34 of 37 items passed, 1932 s
          fail setup/func/SS: -0.11291 ns (at least 0), u_fill.spine_entry_q[1]$_DFF_P_/QN to
               u_slice_0/fill_entry[1]; 113 of 40050 endpoints miss, by 2.523 ns in all
          fail min_period/func/SS: -0.001304 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints
               miss, by 0.01043 ns in all
    OPEN  ir           1 of 2 items passed, 3117 s

(top-i-2 ran in a checkout without the slice's run beside it; its drop line counts the top
alone, and top-i-ir read VSS 2.6011% with the slices.) These runs mended the minimum period by
an ECO on the slice's routed database, as the requirements describe one, and tried an earlier
clock for the fill buses' registers at the clock tree stage and on the routed top. The RTL and
the constraints are unchanged. Every flow run used 8 threads. make rebuilt top-route-16 at
commit 93ac3c8 in a checkout of its own, byte for byte in its database, DEF, netlist,
parasitics, constraints and views.

2 The slice's minimum period
============================

The slice's timing view gives the top, as the minimum period at the slice's clock pin, the
slice's worst register-to-register path as the flow's own timer reads it on the extracted
wires. On final-5 one path, from ``u_input.in_addr`` into ``u_dep.write_candidate``, read
-1.28 ps, so the SS view asked for 834.60 ps against the period of 833.3 ps; the sign-off's
own timing of the slice met setup by 10.5 ps (signoff-slice-9).

The ECO ``eco/slice_period.tcl`` (``make eco-slice``, commit e8a7b4c) reads a copy of the routed
slice that make builds, with its extracted wires, and gives each LVT cell on the worst path to
every register-to-register endpoint under 5 ps of setup its SLVT twin, which has the cell's
footprint, pins and blockages. Paths from the slice's inputs and to its outputs are left out of
the choice. A swap that takes the hold slack through its cell below 6 ps is taken back.

==============================================  ===================  ===================
Figure (flow's own timer, extracted wires)      final-5              slice ECO
==============================================  ===================  ===================
Worst inner setup at SS                         -1.28 ps             +9.12 ps
Worst inner hold at FF                          10.09 ps             10.08 ps
Worst setup at SS with the ports                -4.49 ps             -4.49 ps
Worst hold at FF with the ports                 5.67 ps              5.65 ps
Minimum period of the SS view                   834.60 ps            824.37 ps
Cells swapped                                   0                    28, on 3 paths
==============================================  ===================  ===================

The port arcs of the views changed only at two dispatch address bits, by at most 4.1 ps of
setup and 3.2 ps of hold at SS, all easier but for 0.13 ps more hold at one bit at FF, where
the top keeps 71.5 ps of hold; every other arc changed by at most 0.03 ps. The abstract gains
the SLVT implant layers as obstructions; its pins and routing obstructions are unchanged.

The slice's whole run lsq_slice_eco (``signoff/lsq_slice_eco.toml``, with ``--record``) ended
SIGNOFF PASS with 29 checks passed: its ``[frozen]`` table against the routed slice that make
builds read no change to ports, logic, clock tree, placement, pins, pin order, outline or any
wire or via from V0 to M6, and its goals of no cell added, removed or moved and no net routed
again passed. Setup +17.0 ps and hold +4.1 ps, drop 0.269% on VDD and 0.213% on VSS, 23.41 mW,
mutants 28 of 30 and 20 of 20, coverage 100% of lines and branches, gate simulation 24 of 24,
equivalence, LVS and DRC pass.

3 The top with the changed slice
================================

The top's routed layout stays as make builds it (top-route-16). ``make eco-top`` copies its
database, DEF, netlist, constraints and parasitics, which stay equal byte for byte to
top-route-16's, merges its GDS with the changed slice's and writes its views against the
slice's new views; the top's SS view changed by at most 0.02 ps on any arc.
``signoff/lsq_top_eco.toml`` judges it with the top's limits. A first run of it (top-eco-1)
had a ``[frozen]`` table against the routed top that make builds, and the sign-off refused it
(``frozen.start is the final layout itself``), since the top's own layout does not change; the
table was taken out and the whole run started again.

The whole run lsq_top_eco (``--record``, run under the level's name lsq_top so that the
level's pending rows apply; a run under the configuration's own name, top-eco-2, read the setup
miss as a plain failure and was stopped) ended SIGNOFF OPEN with 27 checks passed:

::

    OPEN  slack        35 of 36 items passed, 928 s
          fail setup/func/SS: -0.11291 ns (at least 0), u_fill.spine_entry_q[1]$_DFF_P_/QN to
               u_slice_0/fill_entry[1]; 113 of 40050 endpoints miss, by 2.523 ns in all [open: ...]
    OPEN  ir           1 of 2 items passed, 2967 s
          fail drop/VSS: 2.6011 % (at most 2), 18.2 mV at input38233 (220.455, 0.81) [open: ...]
    PASS  drc          3 of 3 items passed, 6342 s
    PASS  exceptions   3 of 3 items passed, 7242 s
    PASS  clocks       16 of 16 items passed, 7243 s
    PASS  constrained  19 of 19 items passed, 7243 s
    PASS  sdc          21 of 21 items passed, 7244 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN lsq_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen,
          antenna, rebuilt, faults, record

The minimum period at the slices' clock pins now reads +8.9 ps (u_slice_0/clk); hold is met at
every corner in both modes (+1.5 ps at FF, +4.6 ps at TT, +8.7 ps at SS), and the drop reads
VDD 1.6019% and VSS 2.6011% with each slice at the 23.41 mW of lsq_slice_eco (237.24 mW in
all). The timing audit ran its two modes' port searches side by side and passed in about 1 h
45 min. The levels check read the slice's run lsq_slice_eco as PASS. Bench 16 of 16, coverage
100% of lines and 99.59% of branches, mutants 29 of 30 and 19 of 20, gate simulation 24 of 24,
equivalence, LVS and routing pass.

The project's own checks on the two runs (``make eco-checks``, run eco-own, with ``ir-margin``
after the top's run ended): flat timing -110.6 ps of setup at SS (TNS -14.31 ns, listed) and
hold +1.1 ps at FF and +7.6 ps at SS in both modes; SLVT 17.7% of the top's cells and 0.1% of
the slice's (28 of 40,393); scan shift through 112 chains and 81,582 flops and the four-state
reset pass at both levels; port distances and the routed floorplan checks pass; the drop at
1.25 times reads VDD 2.339% and VSS 3.517% (listed).

4 Earlier clocks for the fill buses
===================================

The top's worst paths run from the fill buses' registers behind the gate ``u_fill.u_spine_gate``
into the far slices (fill entry of slice 0 -112.9 ps in top-i-2). The tree builder balances the
gate's clock pin with the registers' clock pins, so the registers behind it take their clock
the gate and its own two buffers later: 448 ps at SS against 376 ps at the gate's output, while
the slices' clock pins take theirs at 195 ps and their inner registers about 200 ps later. The
registers' inputs keep over 600 ps of setup at SS, and the gate's enable 267 ps, so their clock
may come earlier. The slices' fill inputs keep 73 ps of hold at FF; the scan paths out of the
registers into other rows keep 6 to 8 ps, and lose what the clock gains. Three attempts:

============  ==========================================  ==========================================
Run           Change                                      Result
============  ==========================================  ==========================================
skew-1        at the clock tree stage, from top-route-    global route -254.9 ps, TNS -196.4 ns
              12's placement: the fill gate 3 buffers     (top-route-12: -253.2 ps, -191.8 ns); the
              nearer the root, the dispatch gates 2, the  fill entry gained 23 ps, the moved single
              staged grant register 2, three ready bits   registers lost up to 80 ps on their
              and the fence grant 1; hold repaired by     repaired paths; detailed route 3,003 and
              the stage                                   5,124 violations after two calls, stopped
skew-2        routed ECO on top-route-16's database: the  the moved clock nets routed clean in one
              fill and dispatch gates and the staged      call; before the flavour swap the fill
              grant 2 buffers nearer the root; one delay  paths' skew went from -242 to -200 ps and
              cell before each end under 2 ps of hold     their slack from -200.6 to -158.1 ps;
              (179)                                       hold -34.0 ps at SS and -24.9 ps at FF
                                                          before the delay cells; their nets left
                                                          2,116, then 1,980 violations after three
                                                          calls
skew-3        routed ECO: the fill gate 3 buffers nearer  hold -54.8 ps at SS and -39.8 ps at FF
              the root and the staged grant 2; chains of  before the delay cells; the delay cells'
              larger delay cells where an end misses by   nets left 3,098 violations after one
              more than 10 ps (105 cells on 71 ends)      call, stopped; the added load on the
                                                          level-4 net took the refill lookup from
                                                          -218.0 to -223.4 ps
============  ==========================================  ==========================================

The routed ECO's violations lay in the spine's north rows (220 to 300 um by 200 to 250 um),
where the fill buses' and the L1 ports' registers stand and the delay cells of the scan paths
went, and in the order unit's rows (260 to 280 um by 150 to 190 um). A first version of
skew-2 routed the moved clock nets and the delay cells in one session and left 690
same-net violations on the clock nets, whose router patches the extraction between the two
routes had dropped; the ECO then ran in two sessions. None of the three was taken. The trial
ECO stays in the history at commit e8a7b4c (``eco/top_skew.tcl``); skew-1 was a trial of the
tree stage's script in a checkout of its own.

5 Other trials
==============

The south band of the power grid (run record "Straps at half the rail run in the top's south
rows") could not be set again: its first strap found no gap within 3 um of 230.6 um between the
849 pins that now stand within 2 um of the south edge on M5 and M7 (run band-4, stopped in its
placement stage).

The slice built by make with 5 ps of setup margin in all its repairs and its pins placed by the
tool (run margin-slice) held 3 to 9 router violations over its last rounds of detailed routing
and was stopped, since the ECO of section 2 reaches the same view without a new layout of the
slice or the top.

The timing audit on top-route-16 (top-j-audit, the four checks clocks, sdc, constrained and
exceptions in one run, with both modes' searches side by side) was stopped after about 1 h 30 min,
with both modes' searches unfinished, to free the cores for the whole run of section 3, whose
audit judges the same netlist and constraints.

6 Open
======

The top's setup (-112.9 ps against -52.3 ps before the mends), its static drop on VSS (2.60%
against 2.14%, 3.517% at 1.25 times against 3.077%), the spine's rows (71.9% after placement
against 69.7%) and the slice's placed utilization (69.2% against its band's 67%) are not back
at the figures of the frozen RTL's layout, and stand in ``signoff/pending`` with these runs.
The minimum period at the slices' clock pins is met, and hold is met at every corner.
