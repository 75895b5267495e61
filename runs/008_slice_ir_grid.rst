.. =============================================================================
.. 008_slice_ir_grid.rst : slice grid rebuilt for the 0.4% static drop
.. =============================================================================

==================================
Run 008: Slice Grid for Static Drop
==================================

1 Failure
=========

The whole sign-off run of the routed slice (run 005) measured a static drop
of 1.38% on VDD and 2.05% on VSS against the slice's share of 0.4%
(2.8 mV). The worst points were the tag macros, 9.7 mV on way 0 (VDD) and
14.4 mV on way 3 (VSS). The register files sat at 5.7 to 6.2 mV and a
BUFx24 clock buffer at a row end at 7.9 mV. The banks were at 0.9 mV.

2 Diagnosis
===========

Sign-off feeds the slice at every M6 pin, so the whole drop lies below M6.
The tags draw 6.24 mA a net on a 6 um high macro, stacked 0.2 um apart. The
macro grid's 1 um halo kept each tag's M5 straps out of a band beside its
neighbour, which left every tag on a single M6 strap of each net: one row
of five or six two-cut vias, the middle one carrying up to 2.7 mA. The
register files draw 12.7 mA each, 7 to 9 times a bank's power per area, on
straps meant for the banks. Rows end 3.1 um from the macros, and with M5
every 5.4 um a rail end could be fed from one side over 5.4 um of M2.

3 Fix
=====

``flow/l2_slice/pdn.tcl`` was changed in three steps, each measured with
sign-off's own drop script on a copy of the signed-off database with the
grid rebuilt: core M5 at a 1.35 um pitch and M6 at 2.7 um (73 M6 pins a
net in place of 36); own macro grids for the tags and register files with
0.216 um M5 straps at 1.35 um centred on each macro; and their halo kept to
the sides only.

=======================================  ======  ======
Grid                                      VDD     VSS
=======================================  ======  ======
Run 005                                   1.38%   2.05%
Core M5, M6 at 2.7 um, macro M5 1.35 um   0.85%   0.74%
Halo kept to the sides                    0.64%   0.55%
Straps centred on the macros              0.64%   0.34%
Core M5 at 1.35 um (final)                0.34%   0.34%
=======================================  ======  ======

4 Result and Cost
=================

The slice was routed again from the grid stage in a scratch build
(6 min 36 s at 4 threads) with no router violation after routing and after
the repair stage. ``signoff run --only grid,power,ir`` then passed grid and
power (154.5 mW) and measured 0.34% on both nets, no point above 2.8 mV.
The denser via stacks fill M3: congested global-route edges rose from 57 to
1,509, wire length by 3.5% and vias by 6%. The flow's own setup estimate
after the repair stage fell from +5.5 ps to -0.7 ps. Sign-off's slack,
routing, DRC and LVS were not run on this layout.

5 Timing on the New Grid (Run 009)
==================================

The slice was then rebuilt in the project's build from the grid stage and
``signoff run --only slack,electrical,routing`` was run on it. Electrical
and routing passed. Setup missed by 1.9 ps in ``func`` at the slow corner on
3 of 22,092 endpoints, all from ``req_addr`` into the request buffer's write
pointer, and hold passed with 9.9 ps. The repair stage has not yet been
given these three paths.

.. code-block:: text

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.001916 ns (at least 0), req_addr[4] to
        u_request_buffer.write_pointer$_SDFFE_PP0P_/D; 3 of 22092 endpoints
        miss, by 0.00369 ns in all
