.. ==============================================================
.. 2026-12-25-top-spine.rst
.. Spine congestion of the top and its first clean route
.. ==============================================================

=====================================================
Spine congestion of the top and its first clean route
=====================================================

1 Scope
=======

These runs found why the top's global route overflowed along the spine's west edge, changed the
top's power grid, the width of its spine rows and the spacing of its clock nets, and took the
top through detailed routing with no router violation. The RTL, the die and the places of the
slices are those frozen at commit 32d173d. Slack is at SS with 5% OCV and the setup uncertainty.
Overflow is that of the global route after the clock tree unless a stage is named.

2 Cause at the west edge
========================

In run top-route-4 the horizontal overflow lay in three columns, at x = 226, 248 and 270 um,
where the M7 straps of the old grid stood. 8,582 of the 14,538 tracks of horizontal overflow
fell in them. Each strap reaches the rails through a stacked via at every rail, and each stack
blocks the M4 and M6 tracks that it crosses, so the global router's horizontal capacity there
fell from about 25 to 20 tracks a gcell. The column at 226 um was the spine's west edge, where
the wires of every pin of the four west slices cross into the spine. The first strap east of
the spine stood at 291.6 um, in the channel, where no rail needs it, which is why the east edge
stayed nearly clean::

   x (um)    gcells   capacity   usage      (top-route-4, horizontal, mean per gcell)
   225.72    333      24.7       29.0
   226.29    362      20.5       25.8       strap column
   239.40     21      22.5       22.9
   247.95    322      17.6       20.0       strap column

Moving the straps away from the edges alone (run spine-1) moved the overflow onto the new strap
columns and left the total at 26,631. The rest came from the density of the spine. Placement
repair adds about a third to the top's cells, 32,753 buffers (3,260 um2) among them, most of
them on the dispatch and fill buses, which every slice receives across the height of the spine
within 292 to 375 ps. Rows 63.288 um wide were then 82% full. The nets in the overflowed
gcells along the west edge were mostly slice outputs into the miss holding rows and the
return merge, and the vertical trunks of the dispatch and fill buses.

3 Attempts
==========

The following table gives the attempts, each judged at global route after the clock tree. Each
run starts from the same netlist. Channel is the width left between the slices and the spine's
rows, and gap the distance of the outer M7 straps from the spine's edges.

==========  ========================================  ==========  =========  ==============
Run         Change                                    Placement   Clock      Overflow
                                                      WNS (ps)    tree WNS   after tree
==========  ========================================  ==========  =========  ==============
spine-1     straps every 10.8 um, 0.16 um wide, gap   -72.7       -127.0     26,631
            4.4 um, port buffers (channel 12 um)
spine-2     timed placement leaves the netlist alone  -557.9      not run    240,061 at
                                                                             placement
spine-3     wires estimated on M4 and M5              -196.6      not run    10,417 at
                                                                             placement
spine-4     rows up to the slices' halos              -140.9      -114.9     31,202
spine-5     pins placed after a first placement       -86.6       -137.8     33,009
spine-6     channel 6 um, gap 5.0 um                  -181.9      -141.6     11,732
spine-7     channel 8 um, gap 3.0 um                  -194.9      -97.1      29,545
spine-8     channel 10 um, gap 1.0 um                 -109.4      -136.2     27,706
spine-9     channel 5 um, gap 0.6 um                  -175.7      -126.9     28,032
spine-10    channel 4 um, gap 1.6 um                  -130.5      -102.2     29,787
spine-11    as spine-6, placement seed 2              -222.9      -122.6     13,885
spine-12    channel 6 um, gap 6.0 um                  -69.2       -102.0     18,320
spine-13    channel 6 um, gap 7.0 um                  -198.1      -114.4     18,168
spine-14    channel 12 um, gap 7.0 um                 -184.6      -111.5     34,181
spine-15    as spine-6, straps 0.288 um wide, scan    -279.0      -131.1     35,341
            enable tree repaired at placement
spine-16    as spine-15, root-only clock spacing      -279.0      -131.1     28,593
spine-17    as spine-6, root-only clock spacing       -181.9      -141.6     7,783
spine-18    as spine-6, scan enable tree repaired     -194.9      -111.1     14,232
            at placement
==========  ========================================  ==========  =========  ==============

Both factors show. A gap under about 3 um put a strap column back where the slices' wires
enter, and every such run overflowed by 28,000 tracks or more, while a channel of 12 um left
the spine too dense at any gap (spine-1, spine-14). Rows up to the halos (spine-4) took the
channel from the vertical bus trunks, which then overflowed over the slices' edges. Channels
of 6 um with the straps 5 um inside the spine were best in two placement draws (spine-6 and
spine-11). Wider straps cost 20,000 tracks. Double spacing on the upper half of the tree's
levels, the tree builder's default, cost about 4,000 tracks.

The detailed router was then run on spine-17 with up to 20 passes. Its violations fell from
62,496 after the first pass to none at the twentieth, in 11 minutes on 5 threads. The top's
flow now runs every router pass that the settings allow.

4 Power grid
============

The sign-off's drop check on run top-route-5 (the grid of spine-1 with 12 um channels) read
2.83% on VDD and 3.97% on VSS, against 9.14% and 10.58% in signoff-top-1. In the spine the
worst drop is 2.64% and 2.87%, at clock buffers. The repeater rows of the texture channels are
worst, at their ends and in their lowest rows, 5 to 6 um from the nearest straps. Wider straps
would lower the drop but took the overflow from 11,732 to 35,341 (spine-15), so they were not
taken in. The limit of 2% stays missed.

5 Ports and slew
================

With a buffer on every port, the electrical check of run top-ir on top-route-5 found no port
that meets logic directly (39 in signoff-top-1). The same run found 88 pins over the slew limit
at SS, all on the scan enable tree behind its port buffer, in the dense spine of 12 um
channels (up to 435 ps against 320). The flow's own timing on global routes showed them too
once the case analysis on ``scan_en`` was lifted. With 6 um channels (spine-17) two pins were
over on the same reading. Repairing the scan enable tree at placement as well (spine-18) did
not improve routing and was not taken in.

6 Route of the top
==================

Run top-route-7 was built under make at commit 41c0009 with 6 um channels, straps 5 um inside
the spine's edges, root-only clock spacing and the full router passes. The following table
gives it against the earlier routed runs.

==============================  ===============  ===============  ===============
Figure                          top-route-4      top-route-5      top-route-7
==============================  ===============  ===============  ===============
Spine rows, placed utilization  63.288 um, 82%   63.288 um, 82%   75.276 um, 69.3%
Overflow after the clock tree   27,332           26,631           9,601
Router passes                   3                3                64 at most
Router violations               377,289          192,460          0
Unrouted nets                   0                0                0
Setup, flow, clock tree         -111.4 ps        -127.0 ps        -114.7 ps
Setup, flow, final              no parasitics    no parasitics    -251.5 ps
Hold, flow, final, SS / FF      no parasitics    no parasitics    -35.1 / -24.5 ps
==============================  ===============  ===============  ===============

The detailed router took 371 s on 8 threads, and its count of violations went from 68,295 after
the first round to none after the ninth. With a clean route the extractor now writes
the top's parasitics, and the top's hand-off views are built. The top is still not repaired on
global routes or on extracted wires, because its stages go on with overflow, so its final
slack is that of the clock-tree stage's repair on estimated wires.

A copy of the routed repair stage run on top-route-7 (run spine-eco) took out one hold buffer,
put in 5,229 buffers for long wires on global routes and 3,984 hold cells, and had to route
20,545 nets again. On global-route estimates its setup repair started from -459.4 ps and ended
at -307.8 ps, against -251.5 ps on the extracted layout before it, so the run was stopped
during its detailed route and the stage was not taken in for the top.

7 Hold on the routed top
========================

The top's clock-tree stage repairs hold on estimated wires. Once routed and extracted, run
top-route-7 missed hold by 35.1 ps at SS and 24.5 ps at FF in the flow, and the sign-off run
signoff-top-2 found the same paths, from the slices' miss request outputs into the top's miss
holding rows::

   hold/func/FF: -0.025984 ns, u_slice_1/mreq_addr[25] to u_miss.gen_hold[1].row_q[313]/D;
                 595 of 39521 endpoints miss

The routed repair stage now gives a level that may keep global-route overflow, but routed
clean, hold repair alone on its extracted wires, and routes the changed nets again. In run
top-route-8 (commit d967970) it put in 4,773 hold cells for 837 endpoints, routed 7,942 nets
again with no violation, and the flow's final timing read the figures below.

=================================  ===============  ===============
Flow's final figure                top-route-7      top-route-8
=================================  ===============  ===============
Setup at SS                        -251.5 ps        -255.4 ps
Hold at SS / FF                    -35.1 / -24.5    +12.3 / +3.1 ps
Router violations, unrouted nets   0, 0             0, 0
=================================  ===============  ===============

8 Sign-off runs
===============

The whole sign-off run signoff-top-2 was started with ``--record`` on run top-route-7 and was
stopped after 65 minutes, during its DRC, whose 271 windows took about 13 minutes each and
would have ended well after the other checks. It wrote no record. Before it was stopped,
placement, size, structure, design, grid, crossings, macros, equiv, rtl, corners, power,
bench, coverage and gatesim (24 of 24 runs) passed. Electrical, parasitics, LVS and routing
failed only on their pending rows, because nothing failed under them any more, and the rows
were then taken out. Its slack check read setup -246.0 ps and hold -33.9 ps (SS) and -26.0 ps
(FF) on the paths of section 7.

On run top-route-8 the run top-layout-1 made the checks of the layout alone (slack,
electrical, routing, parasitics, LVS and drop). The following table gives its figures.

=======================================  ==========================================
Check                                    top-layout-1 on top-route-8
=======================================  ==========================================
Setup, func, SS                          -249.2 ps, 1,799 of 39,410 endpoints
Output setup, SS                         -55.2 ps, 21 of 1,153 outputs
Hold, every mode and corner              met, worst +0.8 ps
Slew, capacitance, port buffers          pass at SS, TT and FF in both modes
Routing, parasitics, LVS                 pass (failed only on their stale pending rows)
Static drop, VDD / VSS                   4.66% / 5.68% against 2%
=======================================  ==========================================

The drop is higher than on top-route-5 (2.83% and 3.97%) because the strap pattern moved with
the wider spine, and the east end of the east repeater row in the northern texture channel now
lies 10.6 um from its nearest strap. In the spine it is 2.69% and 2.45%. Moving the repeater
rows onto the strap pattern is not done.

The project's own checks were run on top-layout-1 and signoff-slice-3. Flat timing read setup
-237.4 ps at SS, the top's own miss, and hold -11.2 ps at SS and -21.9 ps at FF in both modes,
into ``u_fill.input_data_q`` from the L1 response ports, where the top's own sign-off reads hold
met; the cause of that difference was not found. The SLVT share is 0% at both levels, and the
routed floorplan checks pass at both levels. A run of the power and drop checks alone
(top-pi-1, 47.33 mW at TT in the forwarding workload) gave the drop at 1.25 times peak power,
with the slice's share, as 6.20% on VDD and 7.50% on VSS against 3%. The equivalence of the top's routed netlist of
top-route-8 with its RTL passes (``make equiv``).

9 CI
====

CI now takes the top through its detailed route and fails on router violations or unrouted
nets that the pending list does not name. Dry runs of ``.ci/run`` from clean clones with an
empty HOME passed at commit 41c0009 in 49 min 5 s, at commit d967970 in 49 min 14 s and at
commit 2958a44 in 54 min 10 s, each beside sign-off runs on the same machine (8 threads),
against an aim of 30 minutes. Each reported the top's route as 0 router violations and 0
unrouted nets. A run of the timing audit alone (clocks, constraints, exceptions) on
top-route-8, started at the same time, had not ended after two hours and was not judged.
