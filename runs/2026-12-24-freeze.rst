.. ==============================================================
.. 2026-12-24-freeze.rst
.. Entry count, RTL timing rounds, freeze and first routing
.. ==============================================================

=====================================================
Entry count, RTL freeze and the first routed slice
=====================================================

1 Scope
=======

These runs set the entry count to 37, pipelined the slice and the top for 833 ps, froze the
RTL at commit 32d173d, derived the outline from it, and took both levels through the new
stages after placement. The slice reached a routed, filled database, a GDS and its views,
and one whole sign-off run. The top was placed and given its clock tree, and its global route
overflowed. All slack is at SS with 5% OCV and the setup uncertainty. Figures before
section 5 rest on the slice's abstract and on the old outline of 249.48 x 63.72 um.

2 Slice timing
==============

At 37 entries the slice placed with no setup miss, and after global route it missed by 19 ps
on the fence check, the drain pick into the store SRAM address, the forward backlog pick and
the select stage. The round-robin picks now choose between two precomputed candidates, the
fence check takes two registered stages, the miss, drain and backlog picks load candidate
registers a cycle ahead, the dependency row is written one cycle after the compare from two
registered halves, and the return fields come from registered entries. A miss reaches the L1
two cycles later, which the all-miss bound now counts.

The following table gives the slice runs before and after these changes.

==============  ======  =======  ============  =============  ==========
Run             Cells   Flops    Utilization   WNS (ps)       Overflow
==============  ======  =======  ============  =============  ==========
slice-place-4   28,056  7,443    54.8%         0 / -19.1      1,424
slice-place-9   28,866  7,785    54.4%         0 / 0          1,037
==============  ======  =======  ============  =============  ==========

Overflow moved between 1,037 and 2,037 tracks across runs of nearly the same RTL, so its fall
is not credited to the changes.

3 Top timing
============

The top's worst paths ran from slice output pins, which arrive 180 to 270 ps after the edge,
through 18 to 24 gate levels of the return order unit. Each slice now announces a staged word
one cycle before it offers it, and the top registers the announcement, the ready reports and
``writeback_pending`` on arrival. In a second round the L1 winner is picked a cycle ahead, the
fill block mask is decoded at the port and the refill group is held decoded. The slice's
dispatch inputs were given 45% of the period outside the slice, because they land in its
input register with 177 ps to spare at 35%, and the top's functional mode leaves setup on the
scan data ports to the shift mode.

The following table gives the top runs, each in the same flow as its baseline.

==============  ======  ======  ===============  ===========  ======
Run             Cells   Flops   WNS (ps)         Overflow     Spine
==============  ======  ======  ===============  ===========  ======
top-place-4     51,255  16,488  -226 / -298      15,999       74.6%
  (baseline)
top-place-4     51,835  16,808  -128 / -237      3,067        75.8%
  (round one)
top-place-5     53,021  16,808  -217 / -325      43,718       78.2%
  (baseline)
top-place-5     50,978  16,878  -87 / -141       31,044       77.3%
  (round two)
==============  ======  ======  ===============  ===========  ======

Two changes were tried and not taken in. Copies of the dispatch and fill registers for each
half of the spine were placed by the placer next to the wrong end and raised overflow to
67,399 tracks, because nothing held them near their slices. Arbitrating with and without the
refill patch side by side added about 3,950 cells and lost 100 ps at global route.

The worst paths left are the refill readiness lookup (-87 ps placed), the L1 select over
421 um of spine (-136 ps at global route), and the dispatch and fill wires that one register
drives to all eight slices (-108 ps).

4 Reset and netlist simulation
==============================

The four-state reset simulation found ``ret_kind``, ``l1_req_write`` and the slice's
``mreq_write`` unknown after reset, and the sign-off's netlist simulation from a random start
fired the top's assertions in the first cycle, before any reset had acted::

   [0] %Error: lsq_top_ingress.sv:411: Assertion failed ... slice 2 freed entry 34 twice

The three kind registers are now reset, and every assertion waits for a flag that the first
reset sets. These changes came after the first freeze point and set the frozen commit.

5 Frozen design
===============

The outline follows from the frozen RTL as the specification derives it (section 13): a slice
core of 214.218 x 54.81 um, a slice die of 214.218 x 55.35 um, and a top die of 515.7 x
257.85 um with 63.288 um of spine rows. Run final-1 built both levels from that commit. The
following table gives its figures by stage, setup at SS and hold at FF.

==========  ===================  ==================  ==============================
Stage       Slice setup / hold   Top setup / hold    Notes
==========  ===================  ==================  ==============================
place       0 / +9.5             -123 / -7.7         slice 66.9% placed, top spine
                                                     83.8%
global      -28.6 / +10.1        -167 / -7.7         overflow at placement: slice
route                                                11,757, top 45,891
cts         -1.8 / +9.9          -90.6 / -75.7       top hold at SS
grt         -66.9 / +4.9         stopped             overflow: slice 17,784 with
                                                     free tracks on every edge, top
                                                     113,534
route       -31.9 / +1.8         not reached         slice: 0 violations, 0 unrouted
final       -14.3 / +9.9         not reached         slice after the repair on
                                                     extracted wires
==========  ===================  ==================  ==============================

The slice holds 34,646 placed instances against the estimate of 33,000, and 63,800 with
fill. The top's global route overflows on every vertical layer of the spine (M3 13,943, M5
10,857 and M7 13,190 gcell edges at placement), where the placed cells reach 83.8% of the rows
because repair buffers the long spine wires. Its grt stage stops on that overflow, so the top
has no routed database, GDS or whole sign-off run, and CI takes it to the clock tree.

5.1 Top routability
-------------------

The spine and its two channels are about 88 um wide, which gives about 5,670 vertical tracks
on M3, M5 and M7 across each horizontal cut, and 4,000 to 4,450 nets cross each cut through
the middle rows. The flat 25% routing adjustment left about 4,250 tracks, so the overflow at
placement was against the adjusted capacity, with free tracks on every edge. M5 and M7 carry
only through wires in the spine, so run top-route-1 gives each layer its own adjustment (M2
0.25, M3 and M4 0.20, M5 0.10, M6 0.15, M7 0.05), and soft blockages keep cells out of the
spine rows where the texture channels cross it, which were the tightest gcells. The M7
supply straps block about 4% of M7 over the spine and were left as they are.

The following table gives the overflow by layer in tracks.

==================  ======  ======  ======  ======  ======  ======  =======
Stage and run       M2      M3      M4      M5      M6      M7      Total
==================  ======  ======  ======  ======  ======  ======  =======
place, final-1      4,087   13,943  3,770   10,857  3,709   13,190  49,556
place, top-route-1  429     85      262     52      248     34      1,110
grt, final-1        12,308  36,580  10,905  27,446  11,286  32,800  131,325
grt, top-route-1    18,232  23,456  16,289  13,759  13,381  10,714  95,831
==================  ======  ======  ======  ======  ======  ======  =======

Setup after the clock tree was -93.7 ps and hold -2.4 ps at FF. What overflows now is added by
the clock tree's hold repair, about 6,300 buffers, 4,092 of them in the lowest 40 um of the
spine by the request and return pins and 1,560 by the L1 pins. Why nearly every port bit needs
hold buffers has not been found yet.

6 Slice sign-off
================

An earlier whole run on the old outline (slice-route-1) passed setup by 17.0 ps and hold by
11.3 ps, with IR drop, clocks, DRC and LVS, and failed the netlist simulation that section 4
answers and a clock slew and a scan-enable slew that the flow now repairs.

The whole sign-off run signoff-slice-1 on run final-1 passed placement, grid, size, macros,
structure, crossings, design, LVS, equivalence, parasitics, electrical, corners, routing,
power and coverage, among others. Its slack check failed by 14 ps::

   fail setup/func/SS: -0.014043 ns (at least 0), fill_valid to u_return_ram.u_ram/wd_in[0];
   22 of 16311 endpoints miss, by 0.1187 ns in all

The miss passes the return SRAM, whose view is typical only, so it is an estimate. It is
listed in ``signoff/pending``. The run also failed netlist simulation, in 24 of 24 runs from
two random starts, on the top's assertion that a slice frees no entry twice, at the third clock
edge::

   [2000] %Error: lsq_top_ingress.sv:421: Assertion failed ... slice 0 freed entry 3 twice

The random start of the reset synchronizer had given a short low run that armed the checks
before the real reset reached the slices. The checks now wait for four reset edges in a row,
more than any such run, and the netlist simulation alone then passed all 24 runs (gatesim-2).
The change touches only what the assertions read, and the flow gave the same figures after it.
The verdict of signoff-slice-1 was SIGNOFF FAIL, on slack and netlist simulation.

7 Bench, coverage and mutants
=============================

The bench gained a twelfth run aimed at the survivors of the earlier mutant draw: the order in
which free entries are taken, entries freed late, forward reads of a reused store entry, and a
probe of every byte of every entry behind a fence. The L1 partner now answers the read that is
due first, so fills return out of order. Lines and branches are covered to 100% and 99.5% at
the top and 100% at the slice. The mutant bars are met at both levels (top 28 of 30 and 18 of
20, slice 27 of 30 and 18 of 20, on the RTL before the reset changes).

Five survivors change nothing visible at the ports (a stuck fill-decode enable, a clock gate
that loads its fields half a cycle early, a next-register enable stuck high, a fence-check
valid stuck high, and a forwarding state left out of a dependency). Three are still open:
a forward count wrong by four, which frees an entry early only when exactly four forward reads
are pending at a drain; a forward count that falls every cycle, which frees an entry late by
less than the time before its reuse; and misses that always win over drains, which changes
only latency, since the specification gives no bound on a drain's delay. Newer survivors of
the same kinds, and one in which the head of group 0 is not reloaded when it is popped and
appended in one cycle, have no test yet.

8 Not run
=========

No top sign-off run, no flat timing across the levels and no hand-off views of the top were
made. The scan shift and four-state reset simulations passed on the routed slice's netlist
and on the top's placed netlist with the routed slice inside it. The protocol models were not
rerun after the slice's pipeline changed, and they describe the plan's pipeline.
