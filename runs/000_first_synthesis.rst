.. =============================================================================
.. 000_first_synthesis.rst : cell counts of the first synthesis and sizing
.. =============================================================================

=====================================
Run 000: First Synthesis and Sizing
=====================================

1 Counts
========

Both levels were synthesized at full size with ``tools/synth.tcl`` at the
slow corner, registers kept by name and polarity. The counts below are the
synthesized netlists, before scan, tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Level
     - Cells
     - Registers
     - Source
   * - ``l2_slice``
     - 42,340
     - 10,009
     - ``make synth-l2_slice`` at commit 384f93b
   * - ``siargao_l2`` (slices as black boxes)
     - 94,069
     - about 25,800
     - trial synthesis of the top at commit 4896999
   * - Whole design, 8 slices
     - 432,789
     - about 105,900
     - 8 x 42,340 + 94,069

The top's count splits by unit as follows, from the same trial run
(``l2_release`` by difference).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Registers
   * - ``l2_xbar_req``
     - 23,646
     - 9,493
   * - ``l2_xbar_rsp``
     - 18,207
     - 8,700
   * - ``l2_iso``
     - 4,888
     - 0
   * - ``l2_power_ctl``
     - 182
     - 48
   * - ``l2_fabric_link`` (synthesized alone)
     - 22,440
     - 6,555
   * - ``l2_release``
     - about 25,000
     -

2 Cause of the Excess
=====================

The specification estimates 36,000 cells a slice, 34,000 in the top and
about 320,000 in all. The slice comes out 18% over and the top 2.8 times
over. Two causes dominate.

The only scan-capable flops of the kit have an inverted output, and
synthesis keeps every register in its RTL polarity so that equivalence and
sign-off can pair registers by name. Each register therefore carries about
one inverter, which is about 10,000 cells a slice and 25,000 in the top.

The top holds its wide crossings in flops. The fabric link's asynchronous
FIFOs are eight entries deep on the 298-bit write data and the 265-bit read
data, which full rate across the crossing needs, and every slice boundary
and client port has a two-entry stage with a registered ready.

3 Sizing Decision
=================

``NUM_SLICES`` stays at 8. The legal values are 4 and 8, and the
specification fixes the capacity at 256 KB in eight slices of 32 KB, which
four slices cannot hold. At 4 slices the design would come to about
4 x 42,300 plus a smaller top, roughly 230,000 cells, which is nearer to
320,000 by count but halves the cache. The excess over the estimate is left
open in ``signoff/pending`` with the figures above.
