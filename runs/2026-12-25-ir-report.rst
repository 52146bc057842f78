.. ==============================================================
.. 2026-12-25-ir-report.rst
.. Static drop of both levels at 1.25 times peak power
.. ==============================================================

======================================================
Static drop of both levels at 1.25 times peak power
======================================================

1 Workload and power
====================

The sign-off's power check takes the activity of the bench's forwarding run (test=forwarding,
seed 1) in the functional mode, over its whole window of 2,586.65 ns with ``core_clk`` at
0.834 ns, simulated without cell delays, so glitch power is left out. Power is read at TT with
each level's extracted parasitics. The SRAM is counted at 3.5 mW in each level's configuration
(``power.macro_mw``), on top of what its Liberty states, so the figures are estimates, as the
check notes.

=============  ===============  ============  ============  ===================================
Level          Run              Power (mW)    Macros (mW)   Layout
=============  ===============  ============  ============  ===================================
``lsq_slice``  signoff-slice-5  22.83         13.79         the slice that make builds
``lsq_top``    top-f-ir         227.33        182.60        top-route-11, each slice counted
                                                            with the 22.83 mW of its own run
=============  ===============  ============  ============  ===================================

The top's check counts each slice with the power of the slice's own sign-off run when that run
stands beside it in ``build/signoff/``, so the top's 227.33 mW is the block's power at this
workload: 44.73 mW of the top's own cells and 8 x 22.83 mW. An earlier version of this report
read the top's run top-e-1, made in a separate checkout without the slice's run, which counted
the slices at 0 W (44.31 mW in all) and so left the slices' current out of the top's grid.

2 Drop
======

The drop is static, with ideal supplies: at the top, VDD and VSS are fed at the 1,950 points
of ``signoff/lsq_top.power.toml`` each, on the M9 straps under the bump pads of the bump map;
at the slice, over its supply pins on M6. Each level's share is the specification's (2.0% for
the top, 0.4% for a slice), and the block's limit is 3% at 1.25 times the workload's power.

=============  ====  ==========  ======================================  ==========
Level          Rail  Drop (%)    Worst point (um)                        Share (%)
=============  ====  ==========  ======================================  ==========
``lsq_top``    VDD   1.609       input39233 (230.823, 0.54), south edge  2.0
``lsq_top``    VSS   2.144       input39246 (231.093, 0.81), south edge  2.0
``lsq_slice``  VDD   0.301       clkbuf_4_2__f_clk (161.46, 29.16)       0.4
``lsq_slice``  VSS   0.318       clkbuf_4_2__f_clk (161.46, 28.89)       0.4
=============  ====  ==========  ======================================  ==========

The own check ``make ir-margin`` adds the two levels' drops and scales them by 1.25::

   check_ir: top power 227.3 mW on the run test=forwarding,seed=1, mode func, corner TT
   check_ir: slice power 22.83 mW on the run test=forwarding,seed=1, mode func, corner TT
   PASS  VDD: top 1.609% + slice 0.301% = 1.910% at peak power, 2.387% at 1.25 times (at most 3.0%)
   OPEN  VSS: top 2.144% + slice 0.318% = 2.462% at peak power, 3.077% at 1.25 times (at most 3.0%), listed as pending

VDD stays within 3% at 1.25 times peak power and VSS misses by 0.077%. The top's VSS share
misses its 2.0% by 0.144%. The worst points are the input port buffers and hold delay cells in
the rows along the south edge of the spine, which also carry the current of the slices below
them to the bumps; the map below shows the spine's southern end and its northern edge as the
hottest parts. The same check, with the slices counted, read 2.067% on top-route-9
(top-whole-3), and reads 2.1437% in both runs on top-route-11 (top-f-1 and top-f-ir), so the
figures that differed between runs on one layout differed by whether the slices were counted.

3 Maps
======

Each 1 um square shows the worst drop of the pins in it, black for none through red and yellow
to white at the level's full scale (2.5% at the top, 0.4% at the slice), drawn by
``scripts/drop_map.py`` (``make drop-maps``) from the voltages that the check wrote.

.. image:: img/lsq_top_drop_VDD.png
   :width: 600
   :alt: VDD drop of the top, top-route-11, slices counted

.. image:: img/lsq_top_drop_VSS.png
   :width: 600
   :alt: VSS drop of the top, top-route-11, slices counted

.. image:: img/lsq_slice_drop_VDD.png
   :width: 600
   :alt: VDD drop of the slice, signoff-slice-5

.. image:: img/lsq_slice_drop_VSS.png
   :width: 600
   :alt: VSS drop of the slice, signoff-slice-5
