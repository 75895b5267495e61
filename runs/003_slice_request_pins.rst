.. =============================================================================
.. 003_slice_request_pins.rst : slice request pins below S0
.. =============================================================================

=====================================
Run 003: Slice Request Pins Below S0
=====================================

1 Failure
=========

After the clock tree, every floorplan of run 002 missed setup by 30 to
48 ps, always on the same paths: from ``req_addr`` and ``req_valid`` through
S0's arbitration to ``trigger_ahead``, ``u_request_buffer.count``,
``response_used`` and the S1 sector-bit registers. Without the ports the
worst slack was -1.7 ps.

2 Diagnosis
===========

The input budget leaves 415 ps to these paths after the 260 ps input delay,
the 22 ps uncertainty and the flop's setup. The request group took the west
end of the port edge, so ``req_addr`` entered at x = 40 to 43 um, while the
registers it feeds sit beside the tag stack at x = 100 um and y = 97 to
150 um: 160 um of wire, which took four inverters of repeaters and about
70 ps before the first gate.

3 Fix
=====

The request group now takes the middle of the port edge, below S0 and the
tag stack, with the response and memory groups west of it. The groups keep
their own order from west to east in both slice rows of the top, since the
south row is mirrored about the x axis only.

4 Figures
=========

The table compares the corridor floorplan of run 002 before and after the
move (slack in ps, slow corner).

=======================  =========  ===========  ============
Stage                    Pins west  Pins middle  Change
=======================  =========  ===========  ============
Placed, ideal clocks     -31.7      -4.7         +27.0
After the clock tree     -46.6      -7.7         +38.9
After global routing     -48.0      -1.8         +46.2
=======================  =========  ===========  ============

The move cost congestion elsewhere: the sector flop block became the most
crowded place (run 002, section 5).
