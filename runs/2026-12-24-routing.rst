.. ==============================================================
.. 2026-12-24-routing.rst
.. Slice timing closure and the top's first routed layout
.. ==============================================================

======================================================
Slice timing closure and the top's first routed layout
======================================================

1 Scope
=======

These runs closed the slice's setup slack at sign-off, found why the top's ports need hold
cells, and took the top through detailed routing to a GDS with its overflow and router faults
left in. The RTL and the outline are those frozen at commit 32d173d. All slack is at SS with
5% OCV and the setup uncertainty, and hold is at FF unless a corner is named.

2 Slice setup
=============

The whole sign-off run signoff-slice-1 missed setup by 14.0 ps from ``fill_valid`` into the
return SRAM's write data. The path carried five hold buffers behind the fill and BIST data
select, 165 ps at SS, while the extracted hold slack at that pin was 49 ps at FF::

   _32698_/Y (OA331x2)    106.4   795.3 v
   hold13392/Y (BUFx2)     58.1   853.3 v
   ...
   hold27622/Y (BUFx2)     33.8   960.7 v
   u_return_ram.u_ram/wd_in[0]           slack -8.95 (flow), hold slack 49.1 at FF

Earlier stages had padded these ends to their hold margin on estimated wires. The repair on
extracted wires now takes out, on each path within 25 ps of the setup margin, as many hold
buffers as the path's extracted hold slack, less the hold margin, pays for. The choice is
made on one timing update, because a net that loses a buffer has no extracted wire until it is
routed again. A first version took one buffer a path and only on paths that missed in the
flow's own timing, and it left the sign-off's miss at -6.1 ps. The sign-off's slack check
alone, on a copy of the slice built with the new choice (run slice-slack-2), read setup met.

The following table gives the slice before and after the change.

=================  ===========  ==============  =================  ===============
Run                Buffers out  Flow setup      Sign-off setup     Sign-off hold
=================  ===========  ==============  =================  ===============
final-1            0            -14.3 ps        -14.0 ps, 22 ends  +9.4 ps
final-2            19           -13.4 ps        -6.1 ps, 13 ends   +9.4 ps
final-3            373          -13.8 ps        +1.8 ps            +9.6 ps
=================  ===========  ==============  =================  ===============

The flow's own extraction still reads -13.8 ps on the ``land_group`` outputs, which leave a
register behind a clock gate 38 ps after the reference register and pass twelve gate levels.
The sign-off's extraction reads that path as met. The flow's figure stays in
``signoff/pending`` under the project's own key ``lsq_slice.flow_slack.setup``, which CI's
slack check reads. A repair with the router's own routed-timing command (one extraction,
repair and route per round, with useful skew) reached -9.7 ps in the flow and was not taken
in. The sign-off figures are estimates where a path touches an SRAM, whose view is typical
only.

3 Port hold at the top
======================

After the clock tree, hold repair at the top put about 6,300 buffers at the two port ends of
the spine. The reason is in the constraints. The ports' inputs may change as soon as the clock
reaches the mean register (minimum input delay 0, as the specification's limits allow), and
the input delay takes the reference register's early arrival while the port register reads
its own late arrival, each under 5% OCV, with no common path credited::

   0.00  360.22   u_order.deep_q[32]/CLK (reference, early)
   0.00  361.45 v u_fill.input_data_q[108]/D
         433.89 ^ u_fill.input_data_q[108]/CLK (late, behind a clock gate)
         449.30   data required time
         -87.85   slack (VIOLATED)

With a tree of about 420 ps at SS, every one of the some 900 input bits needs 50 to 90 ps of
delay near its pin. Hold repair at the top may now use the HB delay cells, which give several
buffers' delay in one cell, while setup and design rule repair still may not. In run
top-route-2 the clock-tree stage put in 3,075 hold cells, and the global route's overflow after
the tree fell from 95,831 to 26,250 tracks.

4 Top routability
=================

At placement the global route overflows by 1,110 to 2,749 tracks, but the clock nets are not
routed there. After the clock tree they add about 400,000 tracks of demand (from 3.09 to 3.49
million) in a spine whose rows are 82% full, and the overflow is 21,783 to 27,332 tracks in
the runs below. The picture shows where it lies: along the spine's west edge for its whole
height, where the buffer trees of the buses to the four west slices stand, and in two lines
at about 248 and 270 um. The east edge, with the same slice pins, has almost none. The cause
of that difference was not found.

.. image:: img/lsq_top_grt_congestion.png
   :width: 516
   :alt: global-route overflow of run top-route-4, one pixel a micron

The picture is written by ``scripts/congestion_map.py`` from the global route's report, and
the layout picture ``img/lsq_top_final.png`` by the flow's picture step.

The following attempts were judged at placement or global route.

========================  =======================================  ===================
Attempt                   What changed                             Result
========================  =======================================  ===================
repair share              setup repair at placement on 10% of the  area 108,335 um2,
                          failing ends                             overflow 2,435
area price                area valued three times higher in timed  area 108,370 um2,
                          placement                                overflow 3,787
untimed placement         global placement without timing          WNS -538 ps,
                                                                   overflow 134,508
layer adjustment          M4 0.10 and M6 0.05 over the spine,      overflow 14,271
                          instead of 0.20 and 0.15                 against 21,783
========================  =======================================  ===================

Timed placement spends 35% more cell area on buffers and sizes for slew, load and fanout,
which untimed placement then adds in its own repair, so neither repair setting changed the
area. The layer adjustment was not taken in, since it alone does not remove the overflow.

5 Top route
===========

Since the spine overflows, the top now keeps its overflow and router faults instead of
stopping, so that it reaches GDS and a whole sign-off run that lists every fault. Such a level
gets no repair on global routes (in top-route-3 hold repair met 97 ps of false misses on clock
wires that went round, and its buffers took setup from -114 to -688 ps), three passes of the
detailed router instead of 64, no repair on extracted wires, and no parasitics, because the
extractor keeps none for a layout with shorts (55,014 here). The slice still stops on any
fault.

The following table gives the top runs of this record.

==============  ==================  ==================  ===========  ====================
Run             Placed setup        Clock tree setup /  Overflow     Notes
                (place / grt)       hold                after tree
==============  ==================  ==================  ===========  ====================
top-route-2     -74 / -136          -89.5 / -1.7        26,250       slice views of
                                                                     final-1
top-route-3     -66.9 / -127.4      -114.5 / +0.02      21,783       grt repair to -688
                                                                     ps, route stopped
top-route-4     -69.6 / -191.5      -111.4 / +0.85      27,332       377,289 router faults
==============  ==================  ==================  ===========  ====================

In top-route-4 the router left 377,289 faults after three passes (180,834 shorts, 93,834
end-of-line keep-outs, 42,286 cut spacings, 35,347 end-of-line spacings and 16,309 metal
spacings), from 533,720 after the first. The layout was filled and merged to a GDS of 144
cells. Its stages up to the route ran under make at commit 06d002d, and its routed-repair,
finish, GDS and picture steps ran the same stage scripts of commit 4498919 directly, without
make, while a sign-off run of the slice was reading the slice's files that make would have
rebuilt.

6 Slice sign-off
================

The whole sign-off run signoff-slice-3 was made on run final-3, built at commit 06d002d (later
commits change only the path of a level routed with faults, which the slice does not take).
It ended SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt, levels, goals and
faults not applicable. The following table gives its main figures.

================================  ==============================================
Figure                            Value
================================  ==============================================
Setup slack, func, SS / TT / FF   +1.8 / +124.9 / +184.5 ps
Hold slack, func, SS / TT / FF    +18.2 / +16.2 / +9.6 ps
Clock latency, skew, port skew    200.1, 34.2 and 23.9 ps at SS
Clock slew                        24.4 ps
Router and DRC violations         0 and 0 (42,204 stock markers not judged)
Static IR drop                    0.318% (2.23 mV)
Power in the bench workload       22.8 mW, 13.8 mW of it in the SRAMs
Placed cells, cell area           40,163, 6,126 um2
Coverage, lines and branches      100% and 100%
Mutants caught                    90% (control mutants 90%)
Netlist simulation                24 of 24 runs
================================  ==============================================

Paths that touch an SRAM are estimates, because its timing view is typical only, and so are
power and IR drop, which count the SRAM's power as its view states it. The run was made
without ``--record``, so ``signoff.csv`` still holds the slice figures of signoff-slice-1. The
earlier run signoff-slice-2 on final-2 passed every check but slack (-6.1 ps, 13 ends).

7 Bench and mutants
===================

Run bench-3 aimed the bench at the survivors of the last draw, from the specification. The bench
now checks that a fence is not acknowledged while an older store of its group, in any entry of
any slice, has not reached the L1; that an entry freed by a drain goes to a waiting load within
12 cycles, which is the bench's own bound (the RTL takes 7); that a load whose mask is disjoint
from held stores reads the L1 while they wait; that group 0's head is reloaded when it is
popped and appended in one cycle; and that a fence behind a stream of 150 misses of other
groups is acknowledged. The bench still has 12 runs. The following table gives the mutant
draws before and after, from runs of the bench, coverage and mutant checks alone.

=====  =======  ===============  ===============
Level  Draw     Before           After
=====  =======  ===============  ===============
slice  all      27 of 30         28 of 30
slice  control  18 of 20         19 of 20
top    all      28 of 30         29 of 30
top    control  18 of 20         19 of 20
=====  =======  ===============  ===============

Coverage stayed at 100% of lines and branches in the slice and 100% and 99.55% at the top. Five
survivors remain, and each is argued to change nothing at the ports. A stuck bit of the free
report pointer only reorders the reports of entries freed together, whose order the interface
leaves free. Dropping the forward-next state from ``load_pending`` lets a younger store stop
waiting for a load that already reads its own source store, which stays allocated. A
``writeback_pending`` held one cycle longer delays one return grant after a write-back, whose
latency has no bound. A field gate clocked on the falling edge loads an entry that is not yet
valid, and every reader qualifies it. A next register loaded while its valid bit is clear is
reloaded before it becomes valid. The survivors of earlier draws in which misses always win
over drains, or a forward count is wrong by four, do not come up in this draw, and no
hand-made mutant confirmed that the new runs catch them. The disjoint-mask probe has no bound
of its own, so its mutant is caught by the bench's watchdog.

8 Top sign-off
==============

The whole sign-off run signoff-top-1 was made on run top-route-4, with ``--record``. It took
1 h 47 min with 8 cores and ended SIGNOFF FAIL: 16 checks passed (among them placement, grid,
size, macros, design, bench, equivalence, RTL, coverage, power, corners, netlist simulation
in 24 of 24 runs and mutants), and the checks below failed.

=============  ================================================================================
Check          Failure
=============  ================================================================================
structure      ``req_addr[0]`` and ``[1]`` unread; they select nothing, and are now listed
crossings      96 crossings from ``scan_in`` into the slices' scan inputs in the functional
               mode; now listed as static, since ``scan_en`` is held at 0 there
parasitics     one net left open by the router (net38889) of 96,915
routing        the open net and the router's faults (817 to 1,473 a rule and layer)
lvs            519 shorts between signal nets
drc            on 271 of 1,352 windows, spacing on M2 to M7 and V4 to V6 where the faults lie,
               and V6 spacing in the power grid's M2-to-M7 via arrays
ir             9.1% on VDD and 10.6% on VSS against 2%, worst in the texture channels'
               repeater rows and 6.7% in the spine
electrical     39 ports meet logic with no buffer
slack          setup -195.2 ps (1,915 ends), output setup -29.0 ps, hold -7.2 ps at SS and
               -4.0 ps at FF
clocks, sdc,   not judged: the timing audit did not finish within its 60-minute time-out
constrained,
exceptions
=============  ================================================================================

A run of the structure and crossing checks alone (top-struct) passed with the two new
configuration entries. The configuration now sets ``patience = 3`` for the timing audit. The
whole run was not repeated. Every other failure stands in ``signoff/pending``.

The project's own checks were run on signoff-top-1 and signoff-slice-3. Flat timing of the top
with the eight routed slice netlists and their parasitics read setup -196.5 ps at SS, and hold
-7.2 ps at SS and -5.5 ps at FF in both modes, the top's own misses; shift-mode setup passed.
The SLVT share is 0% at both levels. The drop at 1.25 times peak power is 11.8% on VDD and
13.6% on VSS against 3%. The routed floorplan checks pass at both levels, after the texture
stage check was made to follow the clock through its tree (it had counted no fab_clk flop on
the routed top). The constraints set no clock slew limit, so the clock slew check has nothing
to measure.

9 Bench, counterexamples
========================

Four directed cases now follow the pipeline model's counterexamples in the bench's directed run:
a load of a fence's group 1 to 16 cycles after the fence, and a store and fence in its place;
a load that misses and two stores with disjoint bytes while the L1 is held; a store accepted 1
to 8 cycles after a forwarding load, which must drain within 48 cycles; and a load 1 to 3
cycles behind a fence of its group, whose L1 read must not come before the fence's
acknowledgement. Copies of the RTL with one safeguard removed each failed one of the new
cases. Coverage and the mutant draws are unchanged (bench-4), and the bench's twelve runs took
26.0 s together on an idle machine.
