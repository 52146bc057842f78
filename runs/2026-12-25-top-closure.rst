.. ==============================================================
.. 2026-12-25-top-closure.rst
.. Closure runs of the top: buses, ports, grid and audits
.. ==============================================================

=========================================================
Closure runs of the top: buses, ports, grid and audits
=========================================================

1 Scope
=======

These runs took the top's setup, its port paths, its static drop, its DRC and its timing audit
one class at a time, on the RTL frozen at commit 32d173d and the die and slice places derived
from it. Slack is at SS with 5% OCV and the setup uncertainty, hold at FF. Overflow is that of
the global route after the clock tree unless a stage is named. Every flow run used 8 threads
unless it says otherwise. The layout of run top-route-9 is the one that make builds from this
commit.

2 Buses into the slices
=======================

The worst paths of top-layout-1 leave one spine register and load a pin of each of the eight
slices along about 200 um of spine::

   -249.2   862  u_fill.spine_data_q  -> u_slice_*/fill_data
   -131.3    30  u_fill.spine_entry_q -> u_slice_*/fill_entry
   -106.0   144  u_dispatch.disp_data -> u_slice_*/disp_data
   -135.7     1  u_order.refill_item_q -> u_order.refill_ready_q

A candidate change to the top's RTL copied the last register of every bus into the slices once
for each row of two slices (625 bits a row) or each slice (5 bits), loaded from what loads the
register it replaces, so that no cycle was added. Synthesis keeps equal registers apart
(its keep-registers setting), and equivalence proved the copies. The same candidate read the
return order unit's refill table once a path, with a successor-of-next register for each
group, and split the miss winner six ways. It passed the bench (forwarded-load latency 11),
coverage (100% lines, 99.57% branches), mutants (29 of 30, 19 of 20), equivalence and the
four-state reset simulation. A review of the changed specification by a reviewer given only the
requirements gave rows N1 to N16 of the design review, and each serious finding was run as a
bench case or an assertion on the candidate, which passed them all.

The candidate was not taken into the design. Its paths into the slices were met after the clock
tree, but the top did not route:

==================================  ============  ============  ============  ===========
Run                                 Overflow at   Setup after   Overflow      Setup at
                                    placement     the tree      after tree    global route
==================================  ============  ============  ============  ===========
HEAD RTL, old flow (top-route-8)    2,203         -114.7        9,601         -323.7
Candidate, old flow (4 threads)     126,812       -159.8        not run       -282.0
Candidate, new flow (top-new-1)     34,874        -111.2        81,865        -261.0
Copies only, new flow (4 threads)   5,815         -121.9        13,723        -266.2
HEAD RTL, new flow (top-route-9)    3,917         -132.0        7,563         -205.6
==================================  ============  ============  ============  ===========

The candidate added 2,540 copy flops and 640 successor flops to the spine, whose rows it filled
to 57.8% at global placement (50.9% before), and its scan chains grew to 1,226 flops against
the limit of 1,200. A variant with the copies alone (2,524 bits) overflowed the horizontal
layers of the spine's northern half (M2, M4 and M6 each about 3,200 tracks over, against about
600) and moved its worst paths to the grant registers that load the copies (-195.7 ps at global
route). The run top-new-1 was stopped during detailed routing. The copies stay a design option
for a later change of the floorplan; the placement rule for them (section 3) finds none in the
current netlist and prints a count of 0.

3 Port registers
================

In top-layout-1 the L1 request register stood up to 151 um from its pins, and the input paths
from l1_req_ready and ret_ready missed by 55 to 95 ps. The placement stage now moves every port
register that global placement leaves more than 20 um from its pin to a free place beside it,
with the buffers between them and, for valid and ready inputs, the gates of the input's own
logic. The spine's pins run group after group in bit order. The specification, section 13.1,
derives the stated distance of 40 um from the L1 ready budget, and make check-ports (an own
check) fails when a group's first register stands farther. It failed on the placement of
top-route-8 (l1_req_* 151.3 um, 246 ports over; ret_* 62.9 um) and passes on top-route-9.

4 Power grid
============

On top-layout-1 the worst drop (4.66% VDD, 5.68% VSS) lay at the ends of the texture channels'
repeater rows, 10.6 um of 0.018 um rail from the nearest strap. In the spine about 1.5% of
the 2.69% came from the grid above M7, which had one 1.6 um M9 strap of each net under each
bump column and an M8 strap every 10.8 um. An estimate from the flow's own drop analysis, with
the sign-off's layer resistances, its instance power and its source points, gave the 4.66%
exactly on that layout and stayed within 0.1% of the sign-off on the trials below.

The grid now has an M8 strap every 5.4 um and three M9 straps of each net under each bump
column, all under the bump's pad, and the sign-off's source points lie on each of them. These
layers carry no signal, so they cost no routing tracks. The repeater rows have their own M7
straps, four pairs at most 5.4 um apart with both ends within 2.8 um of a strap. The spine keeps
its seven pairs 10.794 um apart, because a run of 5.4 um over the spine doubled the overflow
(33,292 tracks). The texture fences were widened from 30 to 54 um, which spread the fab_clk leaf
buffers that lined their edges and made the spine's hottest rails. The specification, section
14, derives the rail runs.

=========================================  =============  =============  ============
Trial (top-route-8 placement unless run)   VDD (%)        VSS (%)        Overflow
=========================================  =============  =============  ============
top-layout-1, sign-off                     4.66           5.68           9,601
M8 every 5.4 um, estimate                  2.03           not run        not run
M8, three M9 straps, repeater straps       1.80           1.73           not run
Trial c3 (54 um fences), routed, sign-off  1.749          1.906          13,422
top-route-9, sign-off (top-layout-2)       2.196          1.83           7,563
=========================================  =============  =============  ============

On top-route-9 the VSS drop passes and the VDD drop misses by 0.2% at a clock buffer
(clkbuf_5_1__f_core_clk, 261.4, 202.5 um) at the edge of the northern texture fence, one of
the rails that the derivation already named as its weak point (10.794 um of rail where 7.1 um
would be needed at that current). The drop maps of the run are runs/img/lsq_top_drop_VDD_route9.png
and lsq_top_drop_VSS_route9.png (scripts/drop_map.py, make drop-maps).

5 Flow figures and flat timing
==============================

The port budgets count from the mean clock arrival at the level's registers, which the SDC
takes when it is read. Flat timing read the top's SDC after linking the eight slice netlists,
so the mean took in the slices' 62,296 registers, whose clock arrives earlier than the top's
(246.7 against 279.0 ps at FF, 393.6 against 452.3 ps at SS). Every input budget of the top then
started 24 ps (FF) to 44 ps (SS) earlier, and hold into the L1 response register, which the
top's own sign-off reads met, missed. The flat script now stops the clock at the slices' clock
pins while the SDC picks its reference, and fails if a slice register stays in the set. On the
path that failed, at FF::

                               top sign-off   flat, before   flat, after
   reference clock (ps)        259.9          235.5          259.9
   data arrival (ps)           317.7          293.3          317.6
   slack (ps)                  +2.5           -21.9          +2.5

The flow's own final report read the SDC on the tree without wires, so its reference register
stood 24 ps early, and it read -13.8 ps on the slice's land_group outputs where the sign-off
reads +1.8 ps. The finish stage now reads the SDC again once the wires are extracted, which
gives -4.1 ps. The rest, about 6 ps, is the timers' treatment of the reference register (the
flow's timer takes its early arrival with a common-path credit, the sign-off's the late
arrival), so the flow's final setup at a level's ports reads up to 6 ps worse than the
sign-off's. The slice's timing views are written from the flow's own extraction, which reads
the slice's clock-to-output about 5 ps slower at FF than the sign-off's extraction. That hides
hold misses at the top, so the top now repairs hold to 10 ps.

6 DRC and the timing audit
==========================

The sign-off's DRC cuts 271 windows of 9.92 um, a fifth of the die, writes each as a flat GDS
with every shape that touches it whole, and runs the kit's deck on each in one thread. Window 0
of top-route-8, in the spine, took 156 s run alone (469 MB). Split by layer, its device layers
and M1 took 116 s, M1 to M2 alone 81 s, M2 to M7 39 s and the grid above M7 6 s, so the time
goes to the cells themselves. The GDS holds no metal fill and the deck has no density rule. The
M1-to-M2 rail vias are about a tenth of a window's time, and long rails and straps about 14%;
neither can be lightened without a cost to the drop. The 13 minutes a window of the earlier
whole run came from the checks that ran beside it. The DRC of top-route-8 (run drc-1, four
windows at a time, 2 h 58 min) found no violation beyond the stock list of 15 auxiliary rules,
which the check notes but does not judge, and no V6 spacing marker in the grid's via arrays.
The DRC of top-route-9 (run top-drc-4, twelve windows at a time, 1 h 9 min) is clean as well:
its only failing item was the pending row, which is now removed, and the 385,478 markers of the
15 auxiliary rules are not judged::

   FAIL  drc          3 of 4 items passed, 4128 s
         fail pending/*: nothing fails under the pending row lsq_top:drc: remove the row
         note: the deck ran on 271 of the die's 1352 windows; --seed draws others

The timing audit has no command that hangs. In each mode it searches from each of the 1,268
input ports alone, once before and once after the path exceptions, and each search visits
every endpoint of the top, 3 to 5 s at SS on one core (measured by hand in single-port probes
on the same layout, parasitics and SDC). The reference pins and the four exceptions add about
15% a search. The audit therefore needs close to three hours, past the time-out that patience
= 3 gave, and the configuration now allows five times the base time-out. Its runs of this
series were lost: one was stopped when it would have passed its time-out, and the run on
top-route-9 ended when the machine's disk filled, as did the first DRC run and a slice run
beside it. The audit is not judged.

7 Sign-off of top-route-9
=========================

Run top-layout-2 took every check of the top but the DRC and the audit, on the layout of
top-route-9. The table gives the results against top-layout-1 on top-route-8.

======================  ===========================  ===========================
Check                   top-layout-1 (top-route-8)   top-layout-2 (top-route-9)
======================  ===========================  ===========================
Setup, SS               -249.2 ps, 1,799 endpoints   -164.5 ps, 2,644 endpoints
Output setup, SS        -55.2 ps, 21 outputs         met
Hold, every corner      +0.8 ps                      +1.5 ps
Drop, VDD / VSS         4.66% / 5.68%                2.196% / 1.83%
Drop at 1.25 times      6.20% / 7.50%                3.121% / 2.686%
Power, TT               47.33 mW                     46.43 mW
Routing, LVS            pass                         pass
DRC                     not judged                   clean (top-drc-4)
Gate-level simulation   24 of 24                     24 of 24
Mutants                 29/30, 19/20                 29/30, 19/20
Flat setup / hold       -237.4 ps / -21.9 ps (FF)    -155.8 ps / +1.5 ps (FF)
======================  ===========================  ===========================

The worst setup path is still the fill data::

   u_fill.spine_data_q[153]/CLK      0.4451  (clock through the fill gate, 10 levels)
   ... 11 repeaters over 216 um of spine
   u_slice_1/fill_data[153]          0.9131  data arrival
   u_slice_1/clk                     0.9985  (the slice's clock pin, its tree in its view)
   library setup time               -0.2419  (the slice's input budget)
                                    -0.1645  slack (VIOLATED)

and in flat timing its endpoint is the slice's return SRAM write data
(u_slice_0/u_return_ram.u_ram/wd_in[143], -155.8 ps). The worst hold at FF is +1.5 ps, from
u_order.refill_item_q[1] into a successor row of the order unit. The slice's worst paths are
those of signoff-slice-3: setup +1.8 ps at a clock gate enable (clockgate$_170/ENA) and hold +9.6 ps at FF.

8 CI
====

CI took 49 to 54 minutes, nearly all of it in three stretches run one after another: the
function checks of both levels (about 22 minutes, mostly mutants), the two flows (about 22
minutes, of which the top's detailed route was 8) and the early sign-off and equivalence of
both levels (about 10 minutes). make ci now runs two jobs at a time, the function checks beside
the flow and the early sign-off beside the equivalence, each with its own pinned thread count.
The top's detailed route of the new layout needs more router optimization passes than before
(27 against 12) and 1 h 30 min of processor time against 37 min, 29 minutes of wall time in
the dry run below. A dry run of .ci/run from a clean clone at commit 91fd145, with an empty HOME, passed
in 54 min 43 s, beside a DRC run of twelve jobs and a slice sign-off run of three, so the time
on an idle machine was not measured. Its flow figures equal those of top-route-9 (top setup
-205.6 ps and hold -14.7 ps at the end of the detailed route, 0 router violations; slice
-4.1 ps), and equivalence of both levels' last netlists passed.

9 Not run or not judged
=======================

* The timing audit of the top (clocks, sdc, constrained, exceptions) on top-route-9.
* A whole sign-off run of the top with --record. Its checks were run as top-layout-2 and the
  DRC run instead, so runs/signoff.csv holds the top's figures of signoff-top-1.
* The candidate RTL's review cases and assertions are not in the repository, since the
  candidate is not. The sign-off's design check refuses a bench that binds checks into the
  design, so the candidate's assertions would have to stand in the RTL.
* The rail runs at the texture fences' edges are over the power plan's bound, which is where
  the VDD drop misses.
* The hand-off folder (make handoff) was built and its manifest checked on the layouts of
  top-route-8; it was not rebuilt on top-route-9.
