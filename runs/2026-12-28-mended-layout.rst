.. ==============================================================
.. 2026-12-28-mended-layout.rst
.. The mended RTL's layout, with narrower halos in the slice
.. ==============================================================

=========================================================
The mended RTL's layout, with narrower halos in the slice
=========================================================

1 Failing case
==============

The layouts of the mended RTL (fill hold, BARRIER record, assertions in shift mode) missed the
figures that the project gave for the frozen RTL's layout top-route-11 (sign-off run top-f-1).
Run make-signoff-1 (``make signoff`` at commit e1e6d2b, run record "The whole sign-off by make,
with the ECOs") read them as follows.

::

    fail setup/func/SS: -0.11291 ns (at least 0), u_fill.spine_entry_q[1]$_DFF_P_/QN to
         u_slice_0/fill_entry[1]; 113 of 40050 endpoints miss, by 2.523 ns in all
    fail drop/VSS: 2.6011 % (at most 2), 18.2 mV at input38233 (220.455, 0.81)
    OPEN  utilization            69.2% of 8182 um2 (band 57% to 67%) (listed as pending)

The slice's fill hold placed the slice at 69.2% of its free area, where the same flow placed
the frozen RTL at 66.9%, and the top's global route after the clock tree overflowed by 9,658
tracks against 3,236. The top's setup misses were the paths from spine registers into the
slices' inputs.

2 Cause and fix
===============

The slice's SRAMs kept 2 um halos, the most that the specification allows, which leave 8,182
um2 of rows. The fill hold's 263 flops and write multiplexer then filled 69.2% of them. Since
commit 5b5ae79 the halos are 0.5 um. The rows reach within 0.5 um of each SRAM, the free area
is 8,505 um2, and the same cells fill 66.1% of it. The SRAM pins route with no violation. The
cells themselves did not shrink: placed on the old free area, they would fill 68.7%.

With the narrower halos alone, the output ``land_group`` read -22.0 ps on the extracted wires
(trial halo-2), so the slice's repair now aims 5 ps past setup, which brings it back to -4.9
ps, the flow's figure before the change (-4.5 ps). The sign-off reads these outputs about 6 ps
later than the flow, against the late arrival of their reference register.

The top was not changed. Laid out by make on the new slice, its placement answered to the
slice's new views with far less congestion: the global route after the clock tree overflowed
by 2,701 tracks, the detailed route ended with no violation in its first call, and the flow's
final report read setup -60.4 ps (TNS -0.52 ns) against -123.3 ps. The new views give the
slice's outputs 8 to 42 ps more clock-to-output and move the inputs' setup by -122 to +37 ps,
with the clock insertion delay within 3 ps of the old. Which of these changes the top's
placement answers to was not isolated.

3 Trials
========

Every trial ran from the same inputs on this machine, and halo-3 gave the same reports at 4 and
8 threads. The top's trials before top-s-1 used the
old slice (final-5), and their figures compare with that slice's top, whose flow reads 9,658
tracks of overflow after the tree and -123.3 ps at the end. Trials that were not taken are
listed with what stopped them.

=============  ===============================================  =============================================
Trial          Change                                           Result
=============  ===============================================  =============================================
decode-1       fill hold's write entry chosen after the         slice -28.6 ps at ``land_group`` and -13.8 ps
               decode (RTL, slice)                              from ``fill_entry``; views of ``fill_valid``
                                                                and ``grant_valid`` 34 to 39 ps slower; not
                                                                taken, the RTL is unchanged
budget-1       decode-1 with slice inputs 45% outside, fill     slice's detailed route at 1,036 violations
               data 55%                                         after 5 rounds, stopped
budget-2       budget-1 with 1 um halos                         67.8%, setup -38.1 ps, inner paths -21.8 ps
budget-3       0.5 um halos, 5 ps margin, inputs 40%            66.4%, setup -35.4 ps, inner paths to -30.8 ps
budget-4       0.5 um halos, 5 ps margin, fill data 50%         66.1%, setup -24.4 ps at ``land_group``
halo-1         1 um halos                                       67.1% of 8,399 um2, setup -7.7 ps
halo-2         0.5 um halos                                     66.1% of 8,505 um2, setup -22.0 ps
halo-3         0.5 um halos, repair 5 ps past setup             66.1%, setup -4.9 ps, routed clean; taken
lead-1         slices' clock pins 220 ps early at placement     overflow 4,509, route clean in one call,
               (old slice)                                      final -101.3 ps (TNS -5.23 ns), VSS 2.09%
                                                                with the top alone
lead-2         the same at 90 ps (old slice)                    overflow 11,340 after the tree, stopped
skew-4         tree skew limit 120 ps, skew on purpose          after the tree -123.1 ps, overflow 10,998;
               (old slice)                                      the tree builder found no skew worth its
                                                                cells; the port registers' skew unjudged
margin-top     lead-1 with repair 50 ps past setup              overflow 9,486 after the tree
grt-repair     lead-1 with repair on global routes and          detailed route between 3,212 and 279
               routed setup repair                              violations over 20 rounds, stopped
keep-1, -2     lead-1 with placement keeping less of its        spine rows 71.7% as in lead-1, and 540 um2
               timed repair                                     more cells; not taken
top-s-1        top on halo-3's slice, flow unchanged            overflow 2,701, route clean, final -60.4 ps
                                                                (TNS -0.52 ns), spine 71.1%; taken
top-s-2        top-s-1 with lead-1's change                     overflow 5,804, final -79.8 ps
area-1 to -4   top-s-1 with cheaper repair at placement,        spine rows 70.8%, 71.2%, 72.2% and 71.2%,
               buffers at most 250 um apart, placement without  placement slack -110.8, -94.2, -582.8 and
               timing, or buffering by gain                     -100.5 ps against -74.0 ps
=============  ===============================================  =============================================

A sign-off run of the slack check alone on top-s-1 with the slice after its ECO (top-s-1-slack)
read setup -49.8 ps in 21 endpoints (TNS -0.354 ns) and met hold.

4 Run
=====

Run make-signoff-2 was ``make signoff`` at commit 5b5ae79 in a clean clone with an empty build
folder and an empty HOME, with 8 flow threads and 8 sign-off jobs. It took 2 h 52 min (both
levels and their ECOs 13 min), with the CI dry run ci-18 beside it for its first half hour. It
built the slice final-6 and the top top-route-17, equal byte for byte in their DEF, netlists,
parasitics and views to trials halo-3 and top-s-1, and ended:

::

    SIGNOFF FAIL lsq_slice_eco (not signed off): 28 passed; failed: record; not applicable: lock,
        antenna, rebuilt, levels, faults
    SIGNOFF FAIL lsq_top (not signed off): 25 passed; failed: levels, record; open: ir, slack;
        not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: failed: lsq_slice lsq_top own-checks

The record checks compare the main figures with ``runs/signoff.csv``, which still held those of
the old layouts:

::

    fail wire_length_um: 4.7298e+05, recorded as 4.625e+05 (within 9.25e+03)      (slice)
    fail setup_slack_ns: -0.049799, recorded as -0.11291 (within 0.0167)          (top)
    fail synth_cells: 53194, recorded as 54555 (within 1.09e+03)                  (top)
    fail wire_length_um: 1.8241e+06, recorded as 1.9239e+06 (within 3.85e+04)     (top)

The top's levels check failed because the slice's run had failed. The top is synthesized against
the slice's timing views, so its cell count follows them. The sign-off's ``--record`` option then
wrote the new figures: run record-slice (placement, routing, power and slack of
``signoff/lsq_slice_eco.toml`` on trial halo-3's identical layout) and run record-top (placement,
routing and slack on top-s-1, with power and size on make-signoff-2's own build, where the
slices' run stands beside the top's so that their power counts). No run of ``make signoff`` has
compared the layouts with the new figures.

The port check failed on two groups. The request port ``req_data[17]`` has its first register
``u_ingress.skid_q[31]`` 53.6 um from its pin against 40 um. It stood within 20.1 um after
placement, and the clock tree stage's repair moved it, so this figure is worse than on
top-route-16, where every request port passed. In the texture group, 11 outputs passed through
``CKINVDCx20`` cells, inverters that repair had sized up, which the check did not count as
repeaters. The check now counts them, and on make-signoff-2's top it passes the texture group
and still fails the request group, which stands in ``signoff/pending``.

The following table gives the figures that the project gave before the mends, those of
make-signoff-1 and those of make-signoff-2.

===================================  ===================  ===================  ===================
Figure                               top-route-11         make-signoff-1       make-signoff-2
===================================  ===================  ===================  ===================
Setup at SS, func mode               -52.3 ps, 100 ends   -112.9 ps, 113 ends  -49.8 ps, 21 ends
Setup TNS                            -1.72 ns             -2.52 ns             -0.35 ns
Hold at FF                           +5.0 ps              +1.5 ps              +1.8 ps
Minimum period at the slices' pins   met                  +8.9 ps              +8.3 ps
Static drop, VSS and VDD             2.14%, 1.61%         2.60%, 1.60%         2.40%, 1.90%
VSS at 1.25 times, slice added       3.077%               3.517%               3.278%
Flat setup at SS, flat hold at FF    -51.7 ps, +5.0 ps    -110.6 ps, +1.1 ps   -41.2 ps, +1.6 ps
Spine rows after placement           69.7%                71.9%                71.1%
Slice placed utilization             66.9%                69.2%                66.1%
Overflow after the tree (tracks)     3,236                9,658                2,701
===================================  ===================  ===================  ===================

Setup, flat setup and the slice's utilization reach the figures before the mends, and hold and
the minimum period stay met. The VSS drop, its margin at 1.25 times and the spine's rows do not.
VDD's drop is now 1.90% (2.693% at 1.25 times), worse than before and within its limits. The
drop's worst point moved from an input port buffer at the south edge to the root buffer of the
ingress register's clock gate (``clkbuf_0__022444_``, 16.8 mV at 242.298 by 21.33 um), above the
same rows. The other checks of both runs passed: the timing audit, DRC, LVS, equivalence, bench
(15 items), coverage, mutants (top 29 of 30 and 19 of 20, slice 28 of 30 and 20 of 20) and
gatesim (24 of 24) at each level, the scan shift (112 chains, 81,582 flops) and four-state reset
simulations, the SLVT share (top 14.0%, slice 0.0%) and the routed floorplan checks. The lock
check found no locked limits beside the clone and did not compare them.

5 Open
======

The top is not signed off: setup (-49.8 ps), the VSS drop (2.40%, 3.278% at 1.25 times), the
spine's rows (71.1%) and one request port's register distance stand in ``signoff/pending``. The
record checks need a run of ``make signoff`` against the recorded figures. The slice's
flavour ECO is still needed: before it the slice's worst inner path kept 0.15 ps, under its
5 ps margin, and it gives 19 cells their SLVT twins. Not tried: narrower halos or repair
settings for the top's clock-gate roots at the south edge, and an ECO that moves the request
register back to its pin.
