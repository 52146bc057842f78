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
``lsq_top``    top-e-1          44.31         0             top-route-10, slices not counted
=============  ===============  ============  ============  ===================================

The top's check counts each slice by its timing view only; the slice's own power stands in its
own run, so the block's power at this workload is 44.31 + 8 x 22.83 = 226.95 mW.

2 Drop
======

The drop is static, with ideal supplies: at the top, VDD and VSS are fed at the 1,950 points
of ``signoff/lsq_top.power.toml`` each, on the M9 straps under the bump pads of the bump map;
at the slice, over its supply pins on M6. Each level's share is the specification's (2.0% for
the top, 0.4% for a slice), and the block's limit is 3% at 1.25 times the workload's power.

=============  ====  ==========  ======================================  ==========
Level          Rail  Drop (%)    Worst point (um)                        Share (%)
=============  ====  ==========  ======================================  ==========
``lsq_top``    VDD   1.448       input39233 (230.823, 0.54), south edge  2.0
``lsq_top``    VSS   1.703       input39015 (231.363, 0.81), south edge  2.0
``lsq_slice``  VDD   0.301       clkbuf_4_2__f_clk (161.46, 29.16)       0.4
``lsq_slice``  VSS   0.318       clkbuf_4_2__f_clk (161.46, 28.89)       0.4
=============  ====  ==========  ======================================  ==========

The own check ``make ir-margin`` adds the two levels' drops and scales them by 1.25::

   check_ir: top power 44.31 mW on the run test=forwarding,seed=1, mode func, corner TT
   check_ir: slice power 22.83 mW on the run test=forwarding,seed=1, mode func, corner TT
   PASS  VDD: top 1.448% + slice 0.301% = 1.749% at peak power, 2.186% at 1.25 times (at most 3.0%)
   PASS  VSS: top 1.703% + slice 0.318% = 2.021% at peak power, 2.527% at 1.25 times (at most 3.0%)

Both rails stay within 3%. On the top the worst points are the input port buffers in the first
rows along the south edge, then the rows at the texture fences' edges (1.43% on VDD). The
drop check read figures up to 0.44% apart on layouts that differ little (run record of the
fence runs, section 5), so the VSS margin of the top's share, 0.297%, is of that size.

3 Maps
======

Each 1 um square shows the worst drop of the pins in it, black for none through red and yellow
to white at the level's full scale (2.5% at the top, 0.4% at the slice), drawn by
``scripts/drop_map.py`` (``make drop-maps``) from the voltages that the check wrote.

.. image:: img/lsq_top_drop_VDD.png
   :width: 600
   :alt: VDD drop of the top, top-route-10

.. image:: img/lsq_top_drop_VSS.png
   :width: 600
   :alt: VSS drop of the top, top-route-10

.. image:: img/lsq_slice_drop_VDD.png
   :width: 600
   :alt: VDD drop of the slice, signoff-slice-5

.. image:: img/lsq_slice_drop_VSS.png
   :width: 600
   :alt: VSS drop of the slice, signoff-slice-5
