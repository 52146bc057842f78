.. ==============================================================
.. 2026-12-26-flavour.rst
.. SLVT twins on the routed top's late paths
.. ==============================================================

===========================================
SLVT twins on the routed top's late paths
===========================================

1 Scope
=======

These runs took the top's setup miss with the second cell flavour that the specification
allows: SLVT on at most a quarter of the cells. The RTL (frozen at commit 32d173d), the
floorplan, placement, clock tree and routes of top-route-10 are unchanged; only the stages
after the routed ECO differ. Slack is at SS with 5% OCV and the setup uncertainty, hold at FF.
Every flow run used 8 threads unless it says otherwise. The layout of run top-route-11 is the
one that make builds from commit 59bb7db.

2 Cause
=======

On the routed top (top-route-10, sign-off run top-e-1) setup missed by 147.1 ps over 1,727
endpoints in two classes. The return order unit's refill readiness lookup is a loop of
registers (``refill_item_q``, ``refill_ready_q``, ``grant_entry_q``, ``promote_item_q``,
``head_row_q``) whose paths miss on both sides of each register, so no clock skew helps it,
and its worst path runs through 22 cells after the launching register. The fill buses leave
one spine register and load a pin of each of the eight slices along about 200 um of spine,
through chains of up to nine buffers. The spine has no room for more buffers, and repair on its global routes overflowed
(run record of the fence runs). Both classes are made of LVT cells.

3 Swap stage
============

A stage between the routed ECO and finish (``flow/common/swap.tcl``) times the routed level
on its extracted wires and gives each LVT cell on the worst path to every endpoint under a
10 ps margin its SLVT twin, round after round (``flow/lsq_top/eco_settings.tcl``). A twin has
the footprint, pins and blockages of its LVT cell (the two LEFs differ only in the threshold
implant layer), so no cell or wire moves and no net is routed again. Each swap is timed at
once and taken back if the hold slack through the cell falls below 6 ps, or below what it
was if that was lower. Clock network cells keep LVT, and the swap stops at a fifth of the
level's cells. Extraction drops the router's patches from the database in memory, so the
stage writes only the list of swaps (``swaps.tsv``), which the finish stage applies to the
routed database before fill. Fill then places SLVT fillers beside SLVT cells.

The slice names no flavour and gets an empty list. Its stages ran again at commit 59bb7db and
gave the same databases, netlist, parasitics and timing views bit for bit, and the sign-off
runs below read the GDS that signoff-slice-5 judged.

The flow's figures on top-route-11::

   swap_before: wns max -161.02; tns max -81122.80; worst slack min 5.05
   flavour round 1: 9440 cells on 2824 paths (2 kept for hold), worst setup -96.0, hold 5.1
   flavour round 10: 30 cells on 208 paths (3 kept for hold), worst setup -67.2, hold 5.1
   flavour round 20: 16 cells on 206 paths (3 kept for hold), worst setup -64.3, hold 5.2
   swap: 11360 cells take the faster flavour
   final: wns max -64.34; tns max -2832.02; corner SS setup -64.34 hold 11.35; corner FF hold 5.16

4 Trials not taken
==================

The swap was first made inside the ECO stage, before its hold repair and route, so that hold
repair would follow it. With it, and with an earlier clock for the spine fill register's gate,
the ECO's incremental detailed route stalled in the return order unit's rows (250 to 280 um by
130 to 170 um) and ended with violations:

======  ===========================  ===============  =======  ==============================
Trial   Swap                         Earlier gate     Threads  Router result
======  ===========================  ===============  =======  ==============================
t1      before hold repair           yes, and sizing  8        1,075 after 13 iterations
t2      before hold repair           no               7        954 after 14 iterations
t3      before hold repair           yes              7        1,193, with a 1,500 s limit
t4      after the route              yes              7        stopped at 918 (17 iterations)
t5      after the route              no               7        stopped at 971 (17 iterations)
t7      after the route              yes              8        stopped at 685 (8 iterations)
======  ===========================  ===============  =======  ==============================

Trial t5's ECO before the swap is the stage that make runs, which closes at 8 threads (0
violations after 31 router iterations in top-route-10's and top-route-11's ECO) and stalled
at 7. The ECO's route in that area is
marginal, and any change in the hold buffers or the thread count can stall it. A second call
of the router on t1's and t2's databases, with and without a time limit, left 1,076 and 954
violations. The stage therefore swaps after the route and changes no wire.

The earlier clock moved the fill register's gate to a tree buffer 104.8 ps earlier; in an
analysis session on top-route-10's routed database its enable kept 148.8 ps of setup slack
after the move. In t1 the fill buses' worst slack went from -64.6 ps to -17.3 ps on
global-route estimates, but the scan paths from the fill register into its chain neighbours
in the order unit then missed hold by up to 80.2 ps before hold repair, and their hold buffers
went into the rows where the route stalls (t1, t4, t7). Sizing on the extracted wires after
the swap (t1) resized 30 cells and gained less than 0.1 ps.

A last trial, t8, made the earlier clock at the clock tree stage instead, before the tree's
repair, so that its hold buffers were placed and routed with the rest, and then ran the
stages of this commit (8 threads, by hand from top-route-10's placement). It was not signed off:

==================================  =================  =================
Flow figure                         top-route-11       t8
==================================  =================  =================
After the tree, setup / TNS         -104.5 / -12.27    -115.1 / -8.65
Global route, setup / TNS           -200.2 / -100.41   -159.6 / -41.68
Overflow after the tree (tracks)    3,236              8,211
Detailed route, violations          0 after 41 rounds  0 after 33 rounds
Routed ECO, hold buffers            5,310              4,945
SLVT swaps                          11,360             9,245
Final setup / TNS at SS             -64.3 / -2.83      -52.3 / -0.34
Final hold at FF                    +5.16              +1.10
==================================  =================  =================

In t8 the fill data reads -8.2 ps, and the misses left are the ready bits (-52.3 ps), the
refill lookup (-48.3 ps) and the fill entry (-47.9 ps); its hold at FF stays at 1.10 ps after
the routed hold repair, on a path from the refill register into an order unit row, against
the 5 ps that the top keeps for flat timing. The sign-off's slack check alone on t8 (run
t8-slack, in a separate checkout beside signoff-slice-5) reads setup -47.0 ps over 14
endpoints (TNS -0.23 ns) and one hold miss in an order unit scan path::

   fail hold/func/FF: -3.9e-05 ns (at least 0), u_order.gen_slice_succ[5].gen_entry[29].row_q[0]$_DFF_P_/QN
        to u_order.gen_slice_succ[4].gen_entry[12].row_q[5]$_DFF_P_/SI; 1 of 39521 endpoints miss
   fail setup/func/SS: -0.046973 ns (at least 0), u_miss.hold_free_q[0]$_SDFF_PP0_/QN to u_slice_0/mreq_ready;
        14 of 39410 endpoints miss, by 0.2346 ns in all

The trial is not taken into the flow: it trades the fill buses for hold margin that the top
does not have, and leaves the ready bits and the refill lookup as they are.

5 Sign-off runs
===============

Run top-f-1 (``--only`` every layout and timing check but the DRC, and the clocks check of
the timing audit) and run top-drc-6 (``--only drc``) judged top-route-11 at commit 768fee6.
The sign-off reads the SLVT views for the cells that use them::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.052286 ns (at least 0), u_fill.spine_data_q[118]$_DFF_P_/QN to
         u_slice_4/fill_data[118]; 100 of 39410 endpoints miss, by 1.723 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.1437 % (at most 2), 15 mV at input39246 (231.093, 0.81)

==============================  ==============  ==============
Figure                          top-e-1         top-f-1
                                (top-route-10)  (top-route-11)
==============================  ==============  ==============
Setup at SS (ps)                -147.1          -52.3
Endpoints that miss             1,727           100
TNS (ns)                        -55.3           -1.72
Hold at FF (ps)                 +5.0            +5.0
Fabric clock setup, SS (ps)     +117.3          +117.3
Power at TT (mW)                44.31           44.73
Leakage at TT (mW)              0.150           0.333
SLVT cells (own check)          0 (0%)          11,360 (11.6%)
Flat setup, func, SS (ps)       -147.3          -51.7
Flat hold, SS / FF (ps)         +17.0 / +4.9    +11.5 / +5.0
==============================  ==============  ==============

The misses at SS in the functional mode, by class::

   -52.3   78  u_fill.spine_data_q  -> u_slice_*/fill_data
   -48.5    5  u_miss.hold_free_q   -> u_slice_*/mreq_ready
   -44.3   12  u_fill.spine_entry_q -> u_slice_*/fill_entry
   -34.4    1  u_order.refill_item_q -> u_order.refill_ready_q
   -33.1    1  u_order.grant_entry_q -> u_slice_*/grant_entry
   -14.9    1  l1_req_ready -> u_miss.output_valid_q
    -7.1    1  u_order.grant_valid_q -> u_slice_*/grant_valid
    -5.5    1  u_order.grant_entry_q -> u_slice_*/release_entry

The own checks on top-f-1: SLVT share 11.6% at the top and 0% at the slice (``make
slvt-share``), the routed floorplan checks and the port distances pass, and flat timing reads
the setup miss above and meets hold in both modes. The levels check passes with the GDS that
signoff-slice-5 judged (top-f-levels, run alone, and top-f-1). The clocks check of the timing
audit passes on top-route-11, after 3 h 40 min on one core::

   PASS  clocks       16 of 16 items passed, 13228 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lsq_top (not signed off): 17 passed; failed: ir; open: slack; not run: lock,
        design, bench, coverage, mutants, frozen, antenna, drc, sdc, constrained, exceptions,
        rebuilt, goals, faults, record

The ir check failed rather than stood open because its pending row was written after the run
began.

The DRC of top-route-11 (top-drc-6) passes, on the same 271 of the die's 1,352 windows as
top-drc-5, with the same 381,551 markers in the 15 rules that stock blocks break too, so the
SLVT cells beside LVT ones add no marker there::

   PASS  drc          3 of 3 items passed, 6552 s
         note: the deck ran on 271 of the die's 1352 windows; --seed draws others

The drop check of top-f-1 counted each slice with the 22.83 mW of its own run (signoff-slice-5),
since that run stood beside it in ``build/signoff/``, and its VSS drop failed::

   note: each lsq_slice counts with the 22.83 mW of its own run
   fail drop/VSS: 2.1437 % (at most 2), 15 mV at input39246 (231.093, 0.81)

The runs top-layout-2 and top-e-1 were made in a separate checkout without the slice's run,
and their power check noted that each slice counted only with what its Liberty states, which
is nothing: the power that they handed the drop check was 46.4 and 44.3 mW, against 227.3 mW
with the slices. The pass of top-route-10's drop (1.448% and 1.703%) therefore left the slices'
current out of the top's grid. The SLVT cells change the top's own power little (44.73 mW
against 44.31 mW at TT, leakage 0.333 mW against 0.150 mW), and a second run on the same
layout (top-f-ir, power and drop alone) read the same 2.1437%. The own check at 1.25 times
peak power, on top-f-ir and signoff-slice-5::

   PASS  VDD: top 1.609% + slice 0.301% = 1.910% at peak power, 2.387% at 1.25 times (at most 3.0%)
   OPEN  VSS: top 2.144% + slice 0.318% = 2.462% at peak power, 3.077% at 1.25 times (at most 3.0%), listed as pending

The worst points are the input port buffers and hold delay cells in the rows along the south
edge of the spine (``runs/2026-12-25-ir-report.rst`` has the maps). The top's drop row and a
row for the VSS margin stand in ``signoff/pending`` again.

6 Remaining misses
==================

The misses left at the top are those of section 5. Their causes, and what the next attempts
would change:

* The fill buses load all eight slices from one spine register, over up to nine buffers of
  spine wire. An earlier clock for the register's gate gains about 100 ps but needs hold
  repair on the scan paths into the order unit's rows, which the routed ECO cannot route.
  Made at the clock tree stage (t8) it routed and met the fill data within 8.2 ps, at the cost
  of hold margin, and waits for a sign-off run.
* The miss unit's ready bits (``hold_free_q``) are read from ``l1_req_ready``, so placement
  keeps them as port registers beside the L1 pins on the north edge (255 um), while each
  drives one slice's pin, slice 0's at the south edge.
* The refill lookup loop and the grant entry remain a structure of the return order unit's
  RTL (specification, section 6).
* The VSS drop at the south edge needs more grid or fewer cells in the rows along that edge.

7 CI
====

A dry run of ``.ci/run`` from a clean clone at commit 768fee6, with an empty HOME (run ci-11),
passed in 1 h 35 min 25 s beside top-f-1, top-drc-6 and top-f-ir. CI reaches the top's detailed
route, which is unchanged: 0 violations, with the flow's figures at -200.2 ps of setup and
-28.6 ps of hold as before. Both levels' equivalence passed, and the slice's final report read
-4.14 ps, as before. The later commits change the cell models of the netlist simulations, which
CI does not run, and documents. The scan shift and four-state reset simulations of the top's
final netlist passed (112 chains, 79,158 flops with the slices', longest 1,088), and the
equivalence of the top's final netlist with its RTL passed (``make equiv``).
