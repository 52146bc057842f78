=============================
GRUNDY-LSQ integration notes
=============================

1 Block
=======

``lsq_top`` is a hard block of the shader core, 515.7 x 257.85 um, with its own power grid up
to M9. It holds eight placements of the hardened partition ``lsq_slice`` (214.218 x 55.35 um)
in two columns against a central spine. The request and return ports face the core on the
south edge, the L1 link leaves on the north edge, and the texture bus passes from the west edge
to the east edge. Ports, handshakes and semantics are given in the interface specification,
and the floorplan and clocking in the specification, sections 11 and 13.

The block is not signed off. The slice after its ECO (section 11) passes its whole sign-off
run. The top is routed without router violations and meets hold at every corner, but it misses
setup by 49.8 ps at SS, and its static drop on VSS exceeds its share (section 7). Every open
item stands in ``signoff/pending``, and the README gives the status. The views of this release
are those of section 10, and every figure in these notes is read from a file that the build
writes, which is named beside it under the default build folder ``build/``.

2 Partners
==========

The L1 partner must be reset by the same ``core_rst_n`` as the block, so that no L1 response
crosses a reset. It must perform the requests to one sector in the order in which it accepts
them and answer every read exactly once, in any order.

The texture bus has no handshake and no reset inside the block. ``tex_out`` equals ``tex_in``
two ``fab_clk`` rising edges later at all times, including during and after a core reset. The
texture owner has fixed this two-cycle latency, and the block adds nothing to it.

3 Pins and layers
=================

The signal pins of ``lsq_top`` are given in the following table by edge and layer, as the
abstract ``build/handoff/lsq_top/lsq_top.lef`` places them (counted in
``build/handoff/lsq_top/lsq_top_views.rpt``). The south and north pins lie within the spine and its
two plain channels, and the west and east pins lie within the two texture channels. Each bus
alternates between the two layers of its edge.

======  =====  =====  ===========================================================
Edge    Layer  Pins   Ports
======  =====  =====  ===========================================================
south   M5     488    request, return, ``core_clk``, ``scan_en``, ``scan_in``,
                      ``scan_out``
south   M7     361    request, return, ``fab_clk``, ``core_rst_n``, ``scan_in``,
                      ``scan_out``
north   M5     352    L1 request, L1 response
north   M7     250    L1 request, L1 response
west    M4     321    ``tex_in``
west    M6     223    ``tex_in``
east    M4     323    ``tex_out``
east    M6     221    ``tex_out``
======  =====  =====  ===========================================================

That is 849 pins on the south edge, 602 on the north edge and 544 each on the west and east
edges, 2,539 in all. Note that ``fab_clk`` is placed on the south edge with the other clock,
reset and scan pins, and not beside the texture bus.

Every signal pin of ``lsq_slice`` stands on its spine edge (the west edge of an unmirrored
slice), 747 on M4 and 561 on M6, 1,308 in all (``build/handoff/lsq_slice/lsq_slice_views.rpt``).
The west column of slices is mirrored (MY), so that every slice faces the spine.

M8 and M9 carry only supply over the whole block, and chip routing must not use them there.
Signals of the top use M2 to M7 and those of a slice M2 to M6.

4 Clocks and insertion delay
============================

The clocks are listed in the following table. The two functional clocks are asynchronous to
each other and no data crosses between them. In ``shift`` mode both clocks run at 100 MHz.

============  ==========  ===========  ===========  ==============================
Clock         Period      Setup        Hold         Use
                          uncertainty  uncertainty
============  ==========  ===========  ===========  ==============================
``core_clk``  833.3 ps    25 ps        8 ps         the queue
``fab_clk``   1,000 ps    30 ps        8 ps         the two texture stages
both          10,000 ps   25 ps        8 ps         scan shift, ``scan_en`` high
============  ==========  ===========  ===========  ==============================

The insertion delay of every clock pin is given in the following table, as the minimum and
maximum clock tree path of the timing view of each corner (``LEVEL_SS.lib``, ``LEVEL_TT.lib``
and ``LEVEL_FF.lib``) at an input slew of 20 ps. The views hold the full tables against input
slew, and ``LEVEL_views.rpt`` also lists them at 0 and 40 ps.

==============  ============  ========  ========  ========  ========  ========  ========
Level           Pin           SS min    SS max    TT min    TT max    FF min    FF max
==============  ============  ========  ========  ========  ========  ========  ========
``lsq_top``     ``core_clk``  346.6     437.5     264.7     336.0     217.4     283.6
``lsq_top``     ``fab_clk``   176.8     204.1     135.7     160.5     111.7     134.9
``lsq_slice``   ``clk``       165.9     213.3     127.8     167.6     105.5     141.8
==============  ============  ========  ========  ========  ========  ========  ========

All figures are in ps. The slice's figures are the delay from its ``clk`` pin into its own
tree, and the top's clock tree reaches each slice's ``clk`` pin that much earlier.

5 Port budgets
==============

The external delays count from the clock arrival at one port register near the mean arrival
of all port registers, which the functional constraints name as the reference pin of every
port delay (``build/handoff/LEVEL/LEVEL_func_final.sdc``). The functional budgets of ``lsq_top``
are given in the following table, where the inside share is the period less the setup
uncertainty and the external delay.

========================  ==========  =========  =========  =====  ==================================
Ports                     Clock       Outside    Inside     Ports  Notes
========================  ==========  =========  =========  =====  ==================================
request and return in     core_clk    375.0      433.3      348    ``ret_ready`` drives hold enables
request and return out    core_clk    375.0      433.3      274
L1 link in                core_clk    460.0      348.3      267    ``l1_req_ready`` drives hold
                                                                   enables
L1 link out               core_clk    460.0      348.3      335
texture bus in            fab_clk     500.0      470.0      544
texture bus out           fab_clk     500.0      470.0      544
scan in and out           core_clk    375.0      433.3      222    setup timed in ``shift`` only
texture chain in and out  fab_clk     375.0      595.0      2      ``scan_in[15]``, ``scan_out[15]``
========================  ==========  =========  =========  =====  ==================================

All delays are in ps (``build/handoff/lsq_top/lsq_top_views.rpt``). ``scan_en`` counts among the
request inputs. ``core_rst_n`` has no input delay. Its wire to the synchronizer is bounded to
833.3 ps and it has no hold check.

The functional budgets of ``lsq_slice`` at its spine edge are given in the following table
(``build/handoff/lsq_slice/lsq_slice_views.rpt``). They are the slice's share of each spine path,
and flat timing across the hierarchy checks the real paths.

===========================  ==========  =========  =========  =====
Ports                        Clock       Outside    Inside     Ports
===========================  ==========  =========  =========  =====
dispatch in (``disp_*``)     clk         375.0      433.3      347
other inputs                 clk         291.7      516.6      302
outputs                      clk         416.6      391.6      658
===========================  ==========  =========  =========  =====

In ``shift`` mode every data port of both levels has 2,500 ps outside the block on the
10,000 ps period, with 25 ps of setup uncertainty, so 7,475 ps remain inside
(``build/handoff/LEVEL/LEVEL_shift.sdc``).

6 Reset
=======

``core_rst_n`` is active low and asynchronous at the pin. It must be held low for at least 4
``core_clk`` cycles with ``core_clk`` running. The block synchronizes it and needs no ordering
against ``fab_clk``, which drives no reset logic. The behaviour of the ports in and after reset
is given in the interface specification, section 9.

The four-state reset simulation of the hand-off netlists holds the reset for exactly 4 cycles
from an all-unknown start and finds no unknown control output afterwards. The following table
gives its results.

=============  ===========================================  ========================================
Level          Log                                          Result
=============  ===========================================  ========================================
``lsq_top``    ``build/sim/lsq_top_reset_netlist.log``      RESET PASS, 311 edges checked, 0 errors
``lsq_slice``  ``build/sim/lsq_slice_reset_netlist.log``    RESET PASS, 100 edges checked, 0 errors
=============  ===========================================  ========================================

7 Power and bumps
=================

VDD and VSS bumps alternate in a checkerboard at a 50 um pitch on M9 over the whole block, 25
of each on five rows of ten. The bump map ``power/bumps.csv`` lists every bump with its net
and position. It is generated by ``power/make_bumps.tcl`` from the die size, and the grid
script and the sign-off configuration both read it, so the chip bump plan must take the
block's bumps from this file. ``make bump-picture`` draws the map over the die, the slices and
the M9 straps into ``runs/img/lsq_top_bumps.png``.

.. image:: ../runs/img/lsq_top_bumps.png
   :width: 600
   :alt: VDD and VSS bumps over the top's die, slices and M9 straps

The supply pins and the layers of the grid are given in the following table, from each
level's abstract and routed DEF (``LEVEL_views.rpt``). Widths are in um.

=============  ===================================  =========================================
Level          Supply pins (each of VDD and VSS)    Grid
=============  ===================================  =========================================
``lsq_top``    M9 (30 shapes), M8 (94 to 96)        rails on M1 and M2 (0.018), M7 straps of
                                                    0.16 over the spine and 0.544 over the
                                                    slices, M8 and M9 straps of 1.6
``lsq_slice``  M6 (30 VDD and 33 VSS shapes), and   rails on M1 and M2 (0.018), M5 straps of
               the rails on M1 and M2               0.12, M6 straps of 0.288
=============  ===================================  =========================================

The static drop is limited to 3% per rail at 1.25 times the forwarding workload's power, that
is 2.4% at that power, shared as 2.0% for the top and 0.4% for a slice (specification,
section 10.7). Each SRAM is counted at 3.5 mW, so the figures are estimates. The following
table gives the drop of each level, measured on the same DEF as the hand-off.

=============  ======  ==========  ==========  =============================================
Level          Share   VDD         VSS         Report
=============  ======  ==========  ==========  =============================================
``lsq_top``    2.0%    1.902%      2.402%      ``build/signoff/lsq_top_eco/report.json``,
                                               VSS fails
``lsq_slice``  0.4%    0.252%      0.220%      ``build/signoff/lsq_slice_eco/report.json``,
                                               pass
=============  ======  ==========  ==========  =============================================

The top's worst VSS point is the root buffer of the ingress register's clock gate above the
south edge's rows of input port buffers. With the slice's drop added and scaled by 1.25, the
block reaches 2.693% on VDD and 3.278% on VSS
against 3% (``make ir-margin`` on the sign-off runs of the layouts after the ECO).

8 Scan and test modes
=====================

Two modes are constrained. In ``func`` mode ``scan_en`` is low. In ``shift`` mode
``scan_en`` is high, every scan flop takes its scan input, every clock gate is open and both
clocks run at 100 MHz. Every flop of both netlists is a scan flop, and the ``fab_clk`` flops
of the texture stages have a chain of their own (specification, section 15). Shift mode does
not keep the queue's state, so ``core_rst_n`` must be applied (section 6) after it and before
functional use.

The chains are given in the following table, traced from each ``scan_in`` pin through the
scan inputs of the flops to its ``scan_out`` pin in the hand-off netlists
(``LEVEL_views.rpt``). Top chain 16 + 12 s + c runs through chain c of slice s.

=================  ========  ==============  ================  ==============================
Chains             Clock     Flops a chain   Flops in all      Source
=================  ========  ==============  ================  ==============================
top 0 to 14        core_clk  1,074           16,110            top netlist
top 15             fab_clk   1,088           1,088             the two texture stages
top 16 to 111      core_clk  670 or 671      64,384            12 chains in each slice
=================  ========  ==============  ================  ==============================

That is 112 chains and 81,582 flops, the longest with 1,088. The shift simulation of the
hand-off netlists passes 96 bits through every chain in 1,184 shift edges
(``build/sim/lsq_top_scan.log``), and through the slice's 12 chains in 767 edges
(``build/sim/lsq_slice_scan.log``).

9 BIST
======

The sixteen SRAMs are tested by March C- from the request port. A CFG_WRITE of 1 to bit 0 of
the BIST register (address 0x08) starts every slice at once, and ``req_ready`` stays low until
the run ends. The next access is accepted 645 ``core_clk`` cycles after the write leaves
ingress. A CFG_READ of address 0x08 then returns
DONE in bit 1, FAIL in bit 2, and the fail bits of the store-data and return-data SRAM of
slice s in bits 16 + 2s and 17 + 2s. A passing run reads 0x0000_0002. The register is cleared
by reset and the SRAM contents are lost by a run (interface specification, section 7).

The BIST runs of the bench, with and without a planted SRAM fault, pass on the slice's routed
netlist (``build/signoff/lsq_slice_eco/report.json``, items
``final/test=directed,bist,seed=1`` and ``final/test=bist_fault,sram_fault,seed=1``) and on the
top's routed netlist with the slices' (the sign-off's gate simulation of the top, 24 of 24
items, in ``build/signoff/lsq_top_eco/report.json``).

10 Views
========

``make handoff`` collects the views of both levels from the routed databases into
``build/handoff/lsq_slice/`` and ``build/handoff/lsq_top/``, rebuilding nothing that is up to
date, and writes ``manifest.tsv`` in each folder with every file's size, SHA-256, the commit of
the checkout and whether the checkout had local changes. The files of each folder are listed in
the following table.

============================  =================================================================
File                          Content
============================  =================================================================
``LEVEL.gds``                 routed layout merged with the standard cells (the top with the
                              slices' GDS), the SRAMs as empty cells, since the kit has no
                              layout of them
``LEVEL.lef``                 abstract with pins, obstructions and supply pins
``LEVEL_SS.lib``,             timing view of each corner, each written in a session of its own
``LEVEL_TT.lib``,             from the routed level and its parasitics under the functional
``LEVEL_FF.lib``              constraints without the driving cell (the top with the slices'
                              view of the same corner)
``LEVEL.v``                   routed netlist without physical cells
``LEVEL.spef``                parasitics for every corner
``LEVEL_func.sdc``,           constraints of each mode as in ``constraints/``
``LEVEL_shift.sdc``
``LEVEL_func_final.sdc``      functional constraints as the finish stage wrote them, with the
                              reference pins of the port delays filled in
``LEVEL.def``, ``LEVEL.odb``  routed DEF and database
``LEVEL_views.rpt``           pins, clock insertion, budgets, grid and chains read from the
                              views above
``manifest.tsv``              sizes, SHA-256 sums and commit
============================  =================================================================

Both levels use LVT cells and, on the paths that the top's swap stage and the slice's ECO gave
the faster flavour, their SLVT twins, so reading either level's netlist, DEF or GDS needs the
kit's SLVT LEF, GDS and Liberty beside the LVT ones. The lists of swapped cells are
``build/lsq_top/swaps.tsv`` and ``build/eco/lsq_slice/swaps.tsv``.

``make eco-handoff`` collects the same files from the ECO's outputs in ``build/eco/`` into
``build/handoff-eco/``: the slice after its ECO, and the top's routed layout as make builds it
with its GDS and views against that slice. These are the views that the sign-off runs of the
ECO judged.

The kit has one set of extraction rules, with a single density model, so the extracted wires
are the same at every corner and one SPEF serves all three. The sign-off's own extraction of
the slice likewise gives 100.45 pF of wire capacitance at SS, TT and FF
(``build/signoff/lsq_slice_eco/report.json``). The SRAM macro has only a typical timing view, so
every path through it is an estimate at SS and FF.

The mode constraints read the sign-off's procedures in ``/opt/signoff/sdc.tcl`` to place the port
delays at the mean clock arrival. A tool without it can time the functional mode with
``LEVEL_func_final.sdc``.

11 ECOs
=======

The slice's timing view gives the top the slice's worst register-to-register path, as the
flow's own timer reads it, as the minimum period at its clock pin. The slice's routed database
as make builds it reads 834.60 ps there at SS against the period of 833.3 ps, so this release
carries one ECO, made as described below: ``eco/slice_period.tcl`` (``make eco-slice``) gives
the 28 LVT cells on the late register-to-register paths of a copy of that database their SLVT
twins, with no cell, fill cell or wire moved, and its SS view reads 824.37 ps. The top's routed
database is the one that make builds, copied unchanged into ``build/eco/lsq_top/`` with its GDS
and views against the changed slice (``make eco-top``). ``make signoff`` rebuilds both levels with
this ECO, and ``signoff/lsq_slice_eco.toml`` and ``signoff/lsq_top_eco.toml`` judge the two
levels.

A later ECO is made on the released database, and the RTL and the flow's scripts stay as they are
at the released commit, so that ``make`` still rebuilds that database. The released database
is ``build/handoff-eco/LEVEL/LEVEL.odb``, and its SHA-256 in ``manifest.tsv`` identifies it.

The ECO is a script of its own that reads the released database and writes its result to a
folder of its own, never over the stage outputs. It follows the flow's ECO stage
(``flow/common/eco.tcl``): it notes every cell's place and master, makes its change (sizing,
buffering or a metal-only fix), legalizes the placement, takes the wires off every net whose
cells were added, resized or moved, routes those nets again with an incremental global route
and the detailed router, and then runs the finish stage's fill, supply check, netlist, DEF,
SDC and parasitics on the result. The views and manifest are then
collected as in section 10.

A change to the RTL or to a test is a patch in ``eco/`` that make applies to a copy of the
sources, never to ``rtl/`` or ``tb/``. The ECO has its own sign-off configuration that
includes the same limits, with a ``[frozen]`` table that names the released database as its
start and what must not change (for example the logic, pins and outline for a timing fix, or
the base layers for a metal-only change), and its own targets. Its equivalence against the
patched RTL and its flat timing with the other level are run as for the release.
