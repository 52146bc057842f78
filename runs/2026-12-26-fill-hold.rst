.. ==============================================================
.. 2026-12-26-fill-hold.rst
.. Barrier completion, fill hold and checks in shift mode
.. ==============================================================

======================================================
Barrier completion, fill hold and checks in shift mode
======================================================

1 Scope
=======

Three faults of the frozen RTL were mended in one round, and both levels were laid out again
by make from the changed RTL. A new run cost less than an ECO on the routed databases: the
fill hold adds 263 flops and a 256-bit write multiplexer to every slice, and the BARRIER rule
adds a record of 384 flops to the top's fence unit. Two project checks that were weaker than
the requirements were mended as well. Every flow run used 8 threads.

2 Faults and mends
==================

2.1 BARRIER acknowledged before an older ERROR
----------------------------------------------

A BARRIER counted as complete once all eight slices had reported it done. CFG_READ and ERROR
items live only in the top's eight slots, so no slice reports them, and an ERROR of another
group that was accepted before the BARRIER could be granted after its ACK, when its own group's
chain reached it. Each fence entry now records, at the allocation of a BARRIER, the top items
held and not granted in that cycle, which are exactly the older ones, and clears each as it is
granted. The BARRIER completes when none is left (commit 190b049). The request port does not
wait for them: a first mend that held the BARRIER at ingress until every slot was free hung
the bench's reset_first test, whose L1 was stalled behind an ERROR's group.

The bench's reference model now checks every ACK against the older returns in its reach, and
the test barrier_order sweeps 2 to 10 missing loads ahead of an ERROR and the six phases of a
return port that takes one edge in six.

=======================================  ================  ================
barrier_order                            before (0ab1819)  after (234f51d)
=======================================  ================  ================
ACK ahead of the older ERROR             25 of 54 cases    0 of 54
ACK ahead of the older CFG_READ return   0 of 54           0 of 54
=======================================  ================  ================

2.2 One group's return rate
---------------------------

The return SRAM of a slice has one port, and the top never granted a read to a slice in the
cycle in which it drove that slice's fill. With every load of one group missing, the group's
head slice receives a fill in about one cycle of nine, which held the group near 8/9 of one
return per cycle. Each slice now keeps a fill that meets a grant read in a one-word hold with
its entry, and writes it in its next cycle without a read; its ready report follows the write.
The top keeps a copy of each hold and stops a grant read where a fill arrives and the hold was
full or took a fill in the cycle before (commits bb98096 and 234f51d). The first version read
the exact next state of the hold through the grant register's own outputs, which put a new path
into the grant entry register (-101.3 ps at placement); the block is now registered a cycle
ahead, and the exact copy serves only an assertion.

The group run now offers 8,000 full-mask loads of one group to random sectors for each of ten
seeds, counts returns from 1,000 cycles after the first offer to the last offer, and reports
the lowest seed.

===========  ===========================================================  =======  =======
RTL          Returns per cycle, seeds 1 to 10 (%)                         Mean     Lowest
===========  ===========================================================  =======  =======
0ab1819      89.47 89.85 90.47 90.21 89.82 89.72 89.31 90.08 89.83 89.94  89.87    89.31
234f51d      99.41 99.54 99.47 99.49 99.11 99.50 99.04 99.59 99.14 99.64  99.39    99.04
===========  ===========================================================  =======  =======

2.3 Assertions in shift mode
----------------------------

Shift mode loads the registers with states that the function never makes, and the design's
assertions fired there (a_grant_ready, a_release_done, a_fill_sent and others). Every module's
assertions now stop while ``scan_en`` is high and stay off until the next reset (commit
bb98096); no logic that synthesis keeps changed for this. The test shift_reset runs eight
rounds of traffic, 60 cycles of shift mode with random ``scan_in`` at 100 MHz and the shortest
reset, and then random traffic. Before the change it failed on 11 of 12 seeds, in the first
round for seed 1. After it, it passes.

2.4 Project checks
------------------

The CI slack check passed any negative slack once a pending key of the right name existed. It
now takes the first figure in picoseconds from the row and fails when the measured slack is
worse by more than 0.5 ps, or when the row gives none. A summary with ``wns max -300.00`` and
``worst slack min -120.00`` now fails for the top (rows -52.3 ps and -28.6 ps) where it passed.

``make signoff`` ran neither netlist simulation. Its own checks now run the scan shift and
four-state reset simulations on both levels' netlists as the sign-off judged them, and
``make netlist-sims`` keeps the status of every simulation. On a copy of the slice's final
netlist with one scan input tied low, the scan shift failed (chain 9, 44 of 96 bits wrong),
the reset simulation still ran and passed, and the target exited non-zero.

3 Slice
=======

The slice was built by make at commit bb98096 (final-5) and judged by two whole sign-off runs
with ``--record``, both SIGNOFF PASS with 28 checks passed: signoff-slice-6 with the frozen bench,
and signoff-slice-7 at commit acc9c5a with the current RTL and bench (bench 15 of 15 items,
coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20, gate simulation passing,
setup +10.5 ps, hold +4.1 ps, drop 0.269% VDD and 0.213% VSS, 23.41 mW). The second was needed
because the top's levels check found the slice's run older than a change to the RTL. The
slice's placed utilization now misses its band, and stands in ``signoff/pending``.

================================  ===============  ===============
Figure                            base-slice       final-5
================================  ===============  ===============
Synthesized cells, area (um2)     28,989, 7,561.1  29,861, 7,708.7
Scan flops                        7,785            8,048
Placed utilization                66.9%            69.2%
================================  ===============  ===============

Run base-slice placed the frozen RTL (commit 0ab1819) with the same flow, for this comparison
only. The slice's timing views did not get slower at the fill and grant pins: the setup
requirement of ``fill_entry`` fell from 321.9 to 298.0 ps and that of ``fill_data`` from 251.0
to 182.0 ps (base-slice's views against final-5's).

4 Top
=====

The top was built by make from the changed RTL. A first run at commit 190b049 (top-try-1) was
stopped after placement, where the fill hold's copy in the return arbiter read the grant
register's own outputs (grant_staged_q to grant_entry_q, -101.3 ps at placement); commit
234f51d registers it a cycle ahead. The next run (top-route-12, make at 234f51d) routed clean,
but its routed ECO did not:

=====================================  ============================  =====================
Flow figure                            top-route-11 (frozen RTL)     top-route-12
=====================================  ============================  =====================
Placed, global route setup             -111.0 ps                     -183.6 ps
After the tree, setup                  -104.5 ps                     -146.5 ps
Overflow after the tree (tracks)       3,236                         9,658
Global route, setup / hold (FF)        -200.2 / -28.6 ps             -253.2 / -11.5 ps
Detailed route                         0 after 41 rounds             1, then 0 in two calls
Routed ECO, hold repair                closed                        3,232 buffers, stalled
=====================================  ============================  =====================

Hold repaired to 10 ps on the placement estimate read -7.5 ps at FF on the extracted wires, at
scan inputs of the order unit and at the miss unit's holding registers behind the slices'
miss outputs. The routed ECO's repair found 1,032 endpoints under its 10 ps margin. The attempts
to route a hold repair went as follows:

============  ===============================================  =======================================
Run           Routed hold repair                               Detailed route of the ECO
============  ===============================================  =======================================
top-route-12  10 ps, 3,232 buffers, incremental                49,761, then 21,381 after 8 rounds
top-route-13  30 ps at the tree stage instead: 18,419          not reached: overflow after the tree
              buffers for 19,644 endpoints                     33,199 tracks, setup -299.4 ps
eco-all       10 ps, every net routed again                    5,529 and 8,933 after two calls
t11           5 ps, 139 endpoints, 1,961 buffers               about 1,400 after 8 rounds, stopped
t11c          0 ps, 36 endpoints, 1,390 buffers                1,979 and 2,647 after two calls
t11d          0 ps, every net routed again                     about 1,060 after 18 rounds, stopped
t11g          one delay cell before each of 139 ends under     about 600 after 9 rounds, stopped
              5 ps with 60 ps of setup slack
t11g2         the same for the 36 ends under 0 ps              0 (97 nets routed again)
t11e          none; one net over a slew limit                  0 in one call (25 nets)
============  ===============================================  =======================================

Most of the violations lay in the port rows along the south and north edges and in the order
unit's rows, where the route stage had closed. The repair's buffers were mostly the smallest
delay cell (1,160 of the 1,390 in t11c), and each run's legalization touched far more nets than
it added cells. The flow now leaves hold repair out of the top's routed ECO (commit 6361ddc, as
t11e), and the option to route every net again stays in the ECO script, off for the top.
Trial t11g2 routed clean, but its margin of 0 ps on the flow's extraction leaves the sign-off's
misses on the slices' outputs, and no time was left in this work to lay it out and judge it.

Layout top-route-14 is top-route-12's route with that ECO, the SLVT swap (16,674 cells) and the
finish, built by make at commit 6361ddc. The flow's final report reads setup -122.4 ps and hold
-7.49 ps at FF. Its sign-off run top-g-1 ran every check but the DRC and the timing audit's sdc,
constrained and exceptions checks; the DRC ran as top-drc-7.

=======================================  ==========================  ==========================
Check (sign-off)                         top-f-1 (top-route-11)      top-g-1 (top-route-14)
=======================================  ==========================  ==========================
Setup, SS, func                          -52.3 ps, 100 endpoints     -112.1 ps, 112 endpoints
Hold, FF                                 +5.0 ps                     -7.8 ps, 59 endpoints
Minimum period at the slices' clock      met                         -1.3 ps
Static drop VSS / VDD                    2.1437% / 1.61%             2.5941% / 1.60%
Gate simulation                          24 of 24                    24 of 24
Equivalence, LVS, routing, electrical    pass                        pass
DRC                                      clean (top-drc-6)           clean (top-drc-7)
=======================================  ==========================  ==========================

Lines of the sign-off's reports (top-g-1, top-drc-7, signoff-slice-7)::

    FAIL  slack        28 of 36 items passed, 884 s
          fail setup/func/SS: -0.11213 ns (at least 0), u_fill.spine_entry_q[1]$_DFF_P_/QN to
          u_slice_0/fill_entry[1]; 112 of 40050 endpoints miss, by 2.501 ns in all
          fail hold/func/FF: -0.007836 ns (at least 0), u_slice_2/mreq_mask[20] to
          u_miss.gen_hold[2].row_q[276]$_DFF_P_/D; 59 of 40161 endpoints miss, by 0.1563 ns in all
          fail min_period/func/SS: -0.001304 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints miss
    OPEN  ir           1 of 2 items passed, 1224 s
          fail drop/VSS: 2.5941 % (at most 2), 18.2 mV at input38233 (220.455, 0.81)
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 2981 s
    SIGNOFF PASS lsq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold misses lie on the slices' miss outputs into the miss unit's holding registers
(``u_slice_2/mreq_mask[20]``, -7.8 ps) and on scan inputs of the return order unit, in both
modes. The minimum period comes from the slice's timing view, which carries the flow's own
worst internal path of the slice (-1.3 ps at ``u_dep.write_candidate``, run final-5), where the
slice's sign-off reads +10.5 ps. The drop's worst point is again an input port buffer on the
south edge (``input38233``, 18.2 mV). Bench, coverage, mutants, design, size, structure,
crossings, placement, macros, grid, power and parasitics passed as well; the slack check's
setup, hold and minimum period misses and the VSS drop are the run's open items.

Run top-g-4 judged the drop, levels and goals again once signoff-slice-7 stood beside it:
VSS 2.6011% and VDD 1.6019% with the slice at 23.41 mW, 3.517% and 2.339% at 1.25 times with
the slice's drop added (own check), and levels and goals pass (power 237.23 mW). Run top-g-3
ran the bench and mutants again with the bench of commit 5be6a88: 29 of 30 and 19 of 20 caught.

The own checks on top-g-1 and signoff-slice-6 (top-g-own) read flat setup -109.8 ps at SS and
flat hold -6.4 ps at SS and -9.1 ps at FF in both modes, SLVT 17.7% of the top's cells (slice
0%), every port group within its distance, and the scan shift (1,184 edges through 112 chains,
81,582 flops) and four-state reset simulations of both levels' sign-off netlists pass.

The layout pictures ``img/lsq_top_place.png``, ``img/lsq_top_final.png`` and
``img/lsq_slice_final.png`` now show top-route-14 and final-5.

5 Open
======

The top is not signed off: setup -112.1 ps, hold -7.8 ps at FF, minimum period -1.3 ps at the
slices' clock pins, the VSS drop of 2.6011% and its 3.517% at 1.25 times stand in
``signoff/pending``, beside the slice's
placed utilization of 69.2%. Not finished or not run on top-route-14: the timing audit's clocks
check (started in top-g-1, unfinished when this work landed), and its sdc, constrained and
exceptions checks (about three hours each on one core; CI's early run on the placed top passed
all three). Trial t11g2's delay cells before the ends that miss hold are the next step for the
top's hold, with a margin that covers the slices' fast views. The fill hold checker bound into
the RTL runs under ``make hold-check`` and not in the sign-off's bench, which may not look
inside the design. The extended barrier_order catches a mutant of the fence unit's allocation
that survived the sign-off's draw (inverted allocation condition of the record of older items),
and the sign-off's mutant check, run again as top-g-3, confirms it.
