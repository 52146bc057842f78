=======================================
First trial of both levels at full size
=======================================

1 What was run
==============

The RTL of both levels was synthesized at 48 entries per slice, placed with scan flops and
clock gates in, and routed globally. The bench ran on the RTL through the sign-off's bench and
mutant checks, the equivalence check ran on the placed slice and the synthesized top, and both
protocol models ran with ``make model``. No clock tree, detailed routing or GDS was built.

2 Slice
=======

The first slice placement missed by 276 ps, with inputs given half the period outside the
slice and no repair. The slice's inputs come from top flops a short spine wire away, so the
constraints now give them 35% of the period (292 ps) and the outputs half. Setup repair at
placement, a one-row core margin, the cell LEFs read by synthesis and high synthesis effort
brought the slice to -28 ps on placement wires and -85 ps after global route (slice-trial-8).
The SRAMs moved from the south edge to the north edge, because their data pins in the bottom
rows overflowed, and a placement region for the dependency and age matrices made timing worse
and was removed.

After the write-back-pending output was added, slice-place-2 placed at -81 ps and -131 ps.
Differences below about 30 ps between placements are noise. The worst paths are listed below.

=========================================================  ========  =======================
Path                                                       Slack     Cause
=========================================================  ========  =======================
``grant_entry[3]`` to ``u_dep.row_empty[22]``              -28 ps    input decoded in cycle
``u_entries.state[14]`` to ``u_forward.next_group[2]``     -23 ps    48-entry pick, 17 gates
``u_fence.check_select[12]`` to a clock gate enable        -85 ps    after global route
=========================================================  ========  =======================

Global routing overflows by 4,300 to 5,200 tracks, most of it in one column at the west edge of
the return SRAM (x = 160 to 163 um), where the store SRAM's 512 data wires and the return SRAM's
512 pins meet on M4 and M6. Buffering every slice port at the spine edge cut that overflow to
3,300 tracks and the abstract's input loads from a median of 12.2 fF to 0.68 fF. In
slice-place-3, with the port buffers and the final RTL, the slice placed at -67 ps and -162 ps
with 3,631 tracks of overflow, and hold before the tree rose to +11.8 ps.

3 Top
=====

The top's die is 583.2 x 291.6 um: four slice rows in each column beside a 60 um spine, two
texture channels and a third plain channel of 11.93 um, and plain channels of 11.99 um beside
the spine. The first placement (top-place-1) missed by 503 ps after global route. Its two worst
paths were scan ports of the texture chain, timed on the wrong clock, which the constraints now
time on ``fab_clk``. top-place-2 then placed at -294 ps and -358 ps, with the worst paths in the
return order unit: a slice offer through 22 gates to the refill register, and the refill
register through 19 gates and a net of about 100 loads to its ready flag. Placement repair on
these paths adds about 40% of cell area, which puts the spine at 84% against 60%, and global
routing overflows by 40,653 tracks, mostly vertical in the middle of the spine.

A retiming of the order unit that registers the slice offers and keeps a successor-ready flag
per chain row passed the bench with a 12-cycle forwarding latency, but it grew the top from
18,116 to 22,706 flops and 30% of area. The placement of that netlist missed by 1,317 ps with
567,383 tracks of overflow, and the top's scan chains grew past 1,200 flops, so it was not taken
in. top-place-3 synthesized the top against the slice's timing view and placed it against the
buffered slice: -334 ps placed, -422 ps after global route, 33,113 tracks of overflow and the
spine at 81.5%.

4 Bench, mutants and models
===========================

All eleven bench runs passed in the sign-off's bench check (149 s with its build). The figures
were accept 100%, forwarding latency 11 cycles, all-miss accept 75.9% and one group 90.2%. The
mutant check caught 27 of 30 mutants and 19 of 20 in control logic at the top, and 27 of 30 and
15 of 20 in the slice, both above the bars. The four top survivors are a forward-read count that
rises without a select, a dependency bit kept on entry 47, a fill decode held off in one slice,
and a prefetch flag of one group kept valid. A bench run aimed at them (entry numbers of drains
checked round by round, a slice filled to its last entry) passed on the RTL, but it took the
bench to about 38 s of its 40 s budget and was not taken in before its mutant run was made. The
fill-decode survivor changes nothing at the ports under the specification's fill rules.

The message model and the pipeline model found two faults of the rules as first written: a
dependency row written in the cycle its fence is released kept a stale bit, and stores with
disjoint masks could reach the L1 out of sector order. The RTL lets the column clear win, and
the rule is now byte order.

5 Entry count
=============

The slice synthesized to the cell counts below at each entry count. At 48 entries the placed
slice held 46,031 instances, 1.196 times its synthesized cells.

=======  ============  ======================
Entries  Synthesized   Placed, estimated
=======  ============  ======================
32       23,300        27,900
36       26,923        32,200
37       28,056        33,555
38       28,958        34,600
40       31,152        37,300
48       38,359        46,031 (placed)
=======  ============  ======================

The counts at 37 and 38 entries were synthesized later from the same RTL. At 37 entries the
estimate lies 555 instances above 33,000 and at 36 entries 800 below, so the entry count is set
to 37. The bench then passed every run (bench-2): 100% accepted in the forwarding workload, 11
cycles of forwarding latency, 90.2% for one group, and 72.6% for all-miss loads at an L1
latency of 8N = 296 cycles, against 75.9% at 48 entries and 384 cycles. The layout runs above
were made at 48 entries.
