.. ==============================================================
.. 2026-12-28-make-signoff.rst
.. The whole sign-off by make, with the ECOs
.. ==============================================================

=========================================
The whole sign-off by make, with the ECOs
=========================================

1 Failing case
==============

Up to commit 657099f, ``make signoff`` rebuilt both levels and judged the layouts before the
slice's ECO, with ``signoff/lsq_slice.toml`` and ``signoff/lsq_top.toml``. The top's run then
read the slice's view without the ECO and failed on an item that ``signoff/pending`` no longer
listed, the same line as in top-i-2 (run record "The slices' minimum period by ECO, and earlier
clocks at the top"):

::

    fail min_period/func/SS: -0.001304 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints
         miss, by 0.01043 ns in all

The ECO's layouts, which are the ones handed off, were judged only by separate runs of
``signoff/lsq_slice_eco.toml`` and ``signoff/lsq_top_eco.toml``, outside ``make signoff``.

2 Fix
=====

Since commit e1e6d2b, ``make signoff`` empties both levels' folders and the ECO's folder,
builds ``make slice``, ``make top``, ``make eco-slice`` and ``make eco-top``, runs
``signoff/lsq_slice_eco.toml`` and then ``signoff/lsq_top_eco.toml``, and its own checks read
those runs and the ECO's routed databases. No limit, check or pending row changed, and the
targets of ``make ci`` are unchanged (``make -n ci`` prints the same commands before and after).

3 Run
=====

Run make-signoff-1 was ``make signoff`` at commit e1e6d2b in a clean clone with an empty build
folder and an empty HOME, with the defaults of 8 flow threads and 8 sign-off jobs. It took
3 h 27 min (slice 4 min, top 58 min, both ECOs 2 min, slice sign-off 25 min, top sign-off
1 h 57 min, own checks 2 min) and ended:

::

    SIGNOFF PASS lsq_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lsq_top (not signed off): 27 passed; open: ir, slack; not applicable: lock,
        frozen, antenna, rebuilt, faults
    make signoff: every step passed or is listed as pending

The lock check found no locked limits beside the clone and was not compared in this run; CI
compares them. The following table gives the top's figures against those of lsq_top_eco.

===================================  ===================  ===================
Figure                               lsq_top_eco          make-signoff-1
===================================  ===================  ===================
Setup at SS, func mode               -112.9 ps (open)     -112.9 ps (open)
Hold at FF, TT, SS                   +1.5, +4.6, +8.7 ps  +1.5, +4.6, +8.7 ps
Minimum period at u_slice_0/clk, SS  +8.9 ps              +8.9 ps
Static drop, VDD and VSS             1.60%, 2.60% (open)  1.602%, 2.601% (open)
Power                                237.24 mW            237.24 mW
Timing audit                         passed               passed
Flat setup, flat hold at FF          -110.6 ps, +1.1 ps   -110.6 ps, +1.1 ps
===================================  ===================  ===================

The slice's run read setup +17.0 ps, hold +4.1 ps, drop 0.269% and 23.41 mW, with its
``[frozen]`` table against the rebuilt final-5 passing 19 of 19 items. The own checks passed
or read their pending rows: flat timing, SLVT share (slice 0.1%, top 17.7%), the 1.25x drop
(VDD 2.339% passes, VSS 3.517% listed), the routed floorplan checks, the port distances, the
clock slew constraint check, and the scan shift (112 chains, 81,582 flops) and four-state reset
simulations of both sign-off netlists.

The rebuilt ECO outputs equal the hand-off manifests of commit 07dcd37 byte for byte in every
database, DEF, netlist, parasitics file, constraints file, LEF and Liberty view at both levels.
The GDS files differ, and their headers carry the time at which they were written. The earlier
GDS files were not on this machine, so they were not compared in any other way.

4 Open
======

The run leaves open what ``signoff/pending`` lists: setup and the static drop on VSS at the
top, the 1.25x drop on VSS, utilization at both levels, the all-miss accept rate, flat setup
and the flow's own figures. ``make handoff`` still collects the layouts before the ECO, and
``make eco-handoff`` those after it.
