.. ==============================================================
.. 2026-12-27-top-hold.rst
.. Hold of the routed top, and the slices' pins
.. ==============================================================

============================================
Hold of the routed top, and the slices' pins
============================================

1 Scope
=======

The layout of the mended RTL (top-route-14 on slice final-5) missed the figures that the frozen
RTL's layout had reached. Its sign-off run top-g-1 is the failing case. These runs looked for
the cause of the top's crowding, and mended the top's hold on the routed database. The RTL and
the constraints are unchanged. Every flow run used 8 threads.

=======================================  ==========================  ==========================
Figure                                   top-route-11 (frozen RTL)   top-route-14 (top-g-1)
=======================================  ==========================  ==========================
Setup, SS, func                          -52.3 ps, 100 endpoints     -112.1 ps, 112 endpoints
Hold, FF                                 +5.0 ps                     -7.8 ps, 59 endpoints
Minimum period at the slices' clock      met                         -1.3 ps
Static drop VSS / VDD                    2.14% / 1.61%               2.60% / 1.60%
Spine rows after placement               69.7%                       71.9%
Slice placed utilization                 66.9%                       69.2%
=======================================  ==========================  ==========================

2 The slices' pins
==================

The slice's flow places its pins with the tool's pin placer, before any cell is placed, so the
pin order follows the netlist. Between the frozen slice and final-5, 1,303 of the 1,308 signal
pins moved, and the top, whose port registers, row copies and routes stand against the slices'
pins, overflowed 9,658 tracks after its clock tree against 3,236. The slices' pins were
therefore held at the frozen layout's places from a table (commit 6e2841f), and the slice's inner
setup was repaired to 5 ps, so that its timing view's minimum period (the flow's worst internal
path) stays below the period.

The slice built so (run pins-slice) routed clean, its timing view gave a minimum period of
821.2 ps, and its whole sign-off passed every check that ran before the run was stopped (among
them slack, clocks, sdc, constrained, exceptions, routing, LVS, equivalence, bench and drop).
Its placed utilization read 68.8%. The top synthesized and placed against it (run pins-top)
came out no better:

=====================================  ===================  ===================  ===================
Flow figure                            top-route-11         top-route-12         pins-top
=====================================  ===================  ===================  ===================
After the tree, setup                  -104.5 ps            -146.5 ps            -105.9 ps
Overflow after the tree (tracks)       3,236                9,658                18,532
Detailed route                         0 after 41 rounds    0 in two calls       1,510 after three
                                                                                 calls
=====================================  ===================  ===================  ===================

Its overflow lay in the spine's western half between 130 and 190 um, vertical and on M3 and M5,
where top-route-12 had crowded the order unit's rows farther east. The pin order is therefore
not the cause of the top's crowding, which moves from run to run with the netlist. Commit
73716d3 took the pin table and the margin back, and make then built final-5 again, with its LEF
and timing views equal byte for byte to the earlier build.

3 Kept repair of timing-driven placement
========================================

Timing-driven placement keeps the buffers of its first repair, which it makes at an overflow of
0.3 on wires that placement later shortens: 3,134 um2 at the top (a third of its cell area) and
258 um2 in the slice. With that repair left virtual, the repairs after placement did the work on
legal places. Both pairs of runs stood on the slice pins of section 2:

========================================  ====================  ====================
Run                                       Kept repair (flow)    Virtual repair
========================================  ====================  ====================
Slice, placed utilization                 68.8%                 68.3%
Slice, detailed route                     clean                 22 violations after
                                                                three calls
Top, buffers of repair after placement    9,277                 33,463
Top, setup on placement / global routes   -114.2 / -180.2 ps    -749.1 / -1,841.1 ps
========================================  ====================  ====================

Neither was taken. The slice's utilization stays above its band of 57% to 67%.

4 Hold of the routed top
========================

The routed ECO of top-route-14 repaired no hold, since the chains of buffers of a routed hold
repair could not be routed. The ECO stage now puts one delay cell (HB2xp67) before each endpoint
under 2 ps of hold on the extracted wires, where setup keeps 60 ps, and routes the nets that it
touched again (commit 44bb2b2). The margin covers the sign-off's extraction, which read the
worst endpoint 0.3 ps below the flow's, and flat timing, which read it 1.3 ps below the level's
own figure.

Make built top-route-15 at commit 44bb2b2 from top-route-12's route, the same database on which
top-route-14 stands: 62 delay cells and 149 nets routed again, 0 violations after one router
call. The swap then gave 16,655 cells the faster flavour, and the flow's final report read setup
-122.4 ps and hold +1.87 ps at FF (+3.10 ps at SS). Its sign-off run top-h-1 read hold -0.7 ps at
FF in both modes, on five ends of the miss unit's holding rows behind slice 2's miss outputs
(``u_slice_2/mreq_mask[29]`` to ``u_miss.gen_hold[2].row_q[285]``), which the flow had read above
2 ps. The slice's fast view gives its outputs a later clock-to-output than the sign-off reads.

Ends whose worst hold path starts at a hard block's output now take a margin of their own, 6 ps
at the top (commit 1c9186c). Layout top-route-16, built the same way, has 115 delay cells and
routed its 261 touched nets clean in two router calls. The flow's final report reads setup
-123.3 ps and hold +2.48 ps at FF (+7.61 ps at SS).

The whole set of checks ran on top-route-16 in three runs, top-i-2 (all but the DRC and the
timing audit, in a checkout of commit 44bb2b2 with the ECO change of commit 1c9186c), top-i-drc
and top-i-audit, and the drop, power and levels checks again as top-i-ir in the main checkout,
beside the slice's own run signoff-slice-9. In top-i-2 the levels check failed and the drop
counted no slice power (VSS 2.11% on 49.99 mW), because no slice run had judged that checkout's
copy of the slice GDS. Run top-i-2 also failed its slack check on the hold row that its pending
list still held, and a slack run with the current list (top-i-slack) reads the open items alone.

=======================================  ==========================  ==========================
Check (sign-off)                         top-g-1 (top-route-14)      top-route-16
=======================================  ==========================  ==========================
Setup, SS, func                          -112.1 ps, 112 endpoints    -112.9 ps, 113 endpoints,
                                                                     TNS -2.52 ns (top-i-2)
Hold, FF / TT / SS, both modes           -7.8 / -2.9 / -2.5 ps       +1.5 / +4.6 / +8.7 ps
Minimum period at the slices' clock      -1.3 ps                     -1.3 ps
Static drop VSS / VDD                    2.60% / 1.60%               2.60% / 1.60% (top-i-ir)
Flat setup / hold at FF                  -109.8 ps / -9.1 ps         -110.6 ps / +1.1 ps
Gate simulation                          24 of 24                    24 of 24
Mutants                                  29/30, 19/20 (top-g-3)      29/30, 19/20
Equivalence, LVS, routing, electrical    pass                        pass
DRC                                      clean (top-drc-7)           clean (top-i-drc)
Timing audit                             not finished                not finished
=======================================  ==========================  ==========================

Lines of the sign-off's reports (top-i-slack, top-i-2, top-i-own)::

    OPEN  slack        fail setup/func/SS: -0.11291 ns (at least 0), u_fill.spine_entry_q[1]$_DFF_P_/QN
                       to u_slice_0/fill_entry[1]; 113 of 40050 endpoints miss, by 2.523 ns in all
                       fail min_period/func/SS: -0.001304 ns (at least 0), u_slice_0/clk
                       figures: setup_slack_ns=-0.11291 hold_slack_ns=0.001495
    PASS  gatesim      24 of 24 items passed, 3735 s
    PASS  mutants      2 of 2 items passed, 4386 s
    PASS  hold   func  FF  WNS 1.1 ps  TNS 0.0 ps
    PASS  hold   shift FF  WNS 1.1 ps  TNS 0.0 ps
    OPEN  setup  func  SS  WNS -110.6 ps  TNS -14309.0 ps (listed as pending)

The timing audit top-i-audit ran one run for its four checks. Its port searches in the
functional mode took 1 h 37 min after 17 minutes of timing at three corners in both modes, and
those in the shift mode, which followed, had not finished when this work landed, so clocks,
sdc, constrained and exceptions were not judged on top-route-16. Four separate runs of one
check each, started on top-route-15, made the same searches each and were stopped.

The layout picture ``img/lsq_top_final.png`` now shows top-route-16. The worst hold paths at FF
now end in the miss unit's holding rows behind the ingress register (+1.5 ps) and inside the
order unit. The setup miss reads 0.8 ps worse than on top-route-14, at the same endpoint, and
one more endpoint misses. The scan shift simulation (1,184 shift edges through 112 chains,
81,582 flops) and the four-state reset simulation pass on both levels' sign-off netlists, every
port group is within its distance, and the SLVT share is 17.7% (16,693 of 94,354 cells).

5 Open
======

Hold is met again at every corner in both modes, at the level and in flat timing. The other
figures of the frozen RTL's layout are not reached, and stand in ``signoff/pending``: setup at
the top (-112.9 ps against -52.3 ps, and 0.8 ps worse than top-route-14's), the minimum period
at the slices' clock pins (-1.3 ps), the VSS drop, the spine's rows after placement (71.9%
against 69.7%) and the slice's placed utilization (69.2% against its band's 67%). The attempts
of this round at the top's crowding, the frozen pin places and placement without its kept
repair at both levels, moved none of them. A slice repaired to 5 ps of inner setup gave a
timing view that meets the period (821.2 ps), but it needs a new layout of the top, which the
runs above show to come out as crowded as before or more.

No top layout of this round was built by make at the final commit. Top-route-16 was built by
make in a checkout of commit 44bb2b2 with the routed ECO script and settings of commit 1c9186c,
whose settings file differs from it only in comments and spacing, and it was not built again.
No CI dry run was made after commit acc9c5a. The pending list's flow rows were checked against
the build's own slice and route reports with the CI scripts (check_pending.py and
check_route.py pass or list every item). ``make handoff`` was not run on top-route-16, and the
timing audit was not judged on it (section 4).
