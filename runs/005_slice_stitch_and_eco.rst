.. =============================================================================
.. 005_slice_stitch_and_eco.rst : rebuilt slice with the timing ECO stage
.. =============================================================================

===============================================
Run 005: Rebuilt Slice and the Timing ECO Stage
===============================================

1 Rebuild
=========

With the scan stitch of run 004 mended, the slice was built again from the
placement on. The placement and the tree moved with the new cells, so the
figures differ a little from run 004.

==========================  =============================================
Stage                       Result
==========================  =============================================
Placement                   setup -3.1 ps on ideal clocks
Clock tree and repair       setup -13.9 ps, 1,069 hold buffers
Global route and repair     44 edges one track over the derated capacity,
                            all with free tracks
Detailed route              0 violations
Routed, extracted           setup -4.9 ps, hold +10.6 ps
==========================  =============================================

2 Timing ECO
============

The ECO stage (``eco.tcl``) works on the routed and filled database. It
takes out the fillers, repairs setup with 5 ps in hand on extracted wires,
routes only the nets that changed, and puts the fillers back. Sizing alone
took the slice from -4.9 to -0.1 ps. Sign-off, on its own extraction, then
still found two endpoints short:

.. code-block:: text

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.001852 ns (at least 0), req_addr[4] to trigger_ahead[0]$_SDFFE_PP0P_/D; 2 of 22092 endpoints miss, by 0.00221 ns in all

Both are S0 registers behind the request port (``trigger_ahead`` and
``response_used``), whose paths run 16 gates from the pin with every gate
already sized. Their own outputs have over 45 ps to spare, so the stage now
clocks every port register that stays within the margin one buffer later
(about 15 ps at the slow corner), well inside the 37 ps that sign-off
allows a port register off the mean arrival. Four registers took it, and
the flow's extraction then read 5.5 ps of setup and 10.2 ps of hold, with
no router violation.

3 Sign-off
==========

A whole run on the final database (with ``--record``) gave these results.
Slack passed in both modes at every corner, with 5.0 ps of setup (func,
slow corner) and 10.1 ps of hold (fast corner).

==================================================  ===============================
Checks                                              Result
==================================================  ===============================
placement, size, structure, grid, crossings,        pass
equiv, rtl, macros, parasitics, electrical,
slack, corners, routing, drc, lvs, power
design                                              pass (its pending row removed)
bench                                               test=reset_fabric fails in the
                                                    top's bench, 14 of 15 pass
gatesim                                             22 of 24, the same test
coverage, mutants                                   not judged while that test fails
ir                                                  1.38% on VDD, 2.05% on VSS,
                                                    against 0.4%
==================================================  ===============================

The clock, constraint, exception and SDC audits passed too, port registers
included, and the run wrote the slice's figures to ``runs/signoff.csv``
(cell area 7,722 um2, 154 mW). The drop peaks at the tag macros (way 0 at
88.9, 104.3 um and way 3 at 88.9, 122.5 um), so the tag stack's supply
path through the macro grid is the first thing to examine.
