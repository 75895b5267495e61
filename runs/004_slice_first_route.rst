.. =============================================================================
.. 004_slice_first_route.rst : first routed slice and its sign-off run
.. =============================================================================

========================================
Run 004: First Routed Slice and Sign-off
========================================

1 Layout
========

The placement of run 003 was routed on M2 to M6. The detailed route ended
with no violation and check_antennas found none (the kit has no antenna
rules, so this says little). The final stage streamed the GDS with the
register files as empty cells, as the fakerams are.

==========================  =============================================
Figure                      Value
==========================  =============================================
Cells (no fill, taps)       7,646 um2, 65% utilization with the macros
Wire                        547,580 um
Global route                46 edges one track over the derated capacity
Detailed route violations   0
Flow's final timing         setup -0.4 ps, on its own extraction
==========================  =============================================

2 Sign-off
==========

A timing run (slack and electrical) and then a whole run were made on this
layout. Slack passed in both modes at every corner: 1.5 ps of setup and
5.3 ps of hold. Clocks passed, port registers included. Placement, grid,
macros, routing, parasitics, corners, DRC and LVS passed as well. These
lines of the whole run decided the next layout:

.. code-block:: text

    OPEN  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    OPEN  structure    4 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": ack_error, scan_mode
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    OPEN  equiv        5 of 6 items passed
        fail macros: 1 of 1980 macro inputs differ from the synthesised netlist: u_tag_array.g_way[0].u_tag_ram.u_macro/wd_in[3]
    OPEN  rtl          4 of 6 items passed
        error registers: 25 of 10069 registers' next states are undecided, with differences elsewhere
        fail macros: 1 of 1980 macro inputs differ from the RTL: u_tag_array.g_way[0].u_tag_ram.u_macro/wd_in[3]

3 Diagnosis
===========

Synthesis drives all eight scan outputs and the constant bit 3 of the tag
write data from one tie cell, through a buffer for each port. The flow
removes synthesis buffers at the floorplan, and the joined net took the
name of the first port, ``scan_out[0]``. The scan stitch then moved each
port to the end of its chain, and the tie net kept the port's name while
no longer holding the port. In the DEF the name joined the two again, so
sign-off saw ``scan_out[0]`` driven by both the tie and the chain, and bit
3 of way 0's tag data driven by the chain. The database itself was sound
(the tie still fed the macro), but what was written out was not. The
stitch also connected each port straight to its last flop, and only repair
had put buffers on seven of them, which left ``scan_out[7]`` bare.

``ack_error`` and ``scan_mode`` are unread by design: the release engine
in the top collects write errors, and the slice has no clock gate or
test-mode logic.

4 Fix
=====

The stitch now gives each scan output a buffer of its own (or takes the
port's buffer, where one exists), removes a tie that nothing reads, and
renames a tie net that other logic still reads. The two inputs are listed
under ``[[allow]]`` with their reasons. Run 005 rebuilt the slice from the
placement on.

5 Not run
=========

The bench, gate simulation, mutants, coverage, power and IR could not run
on any netlist of the slice, because the top instantiates the slice with a
parameter override that the netlists lack (section 2 of run 005).
