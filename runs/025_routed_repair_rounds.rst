.. =============================================================================
.. 025_routed_repair_rounds.rst : rounds of routed repair on the top
.. =============================================================================

===========================================
Run 025: Rounds of Routed Repair on the Top
===========================================

1 Changes
=========

The top of run 024b missed setup by 150.1 ps at the flow's extraction after
its repair stage, and sign-off's timing (run 024d) found -115.5 ps. Its worst
path ran 207 um from slice 7's request stage to its far stage through four
buffers, with no logic: 372 ps in the buffers and 290 ps in the wires, 3.2
ns/mm against the 0.33 ns/mm that the best wires would take (the router's
report of failing paths). The net behind the second buffer had 42 fF and
7.3 kohm, 36 ohm/um, the resistance of the lower layers. The repair stage
had put that buffer there on estimated wires, and the router then took the
net along thin layers.

The repair stage now ends, once its own repair is routed and before fill,
with rounds of the router's routed repair (``tools/routed_repair.tcl``,
sourced through ``ROUTED_REPAIR_TCL``): each round times the extracted
wires, first routes late long nets again on faster layers, repairs setup,
hold, slew and load with the stage's margins, routes and extracts again,
and is undone where it does not gain. The netlist, floorplan, placement,
clock tree and grid are those of run 024b.

2 Builds and Runs
=================

The runs below were made in this order. 025a to 025f ran from scripts
outside the tree on copies of run 024b's databases, on four threads; 025g
to 025i ran the tree's flow on eight, 025g and 025h with the changes named
there, which were not kept.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it decided
   * - 025a
     - The routed repair alone on the filled routed top, in place of the
       stage's own repair: from -114.6 ps (TNS -73.3 ns, 1,471 pins at or
       over a limit) round 1 mended hold and all but 120 pins and was kept
       at -159.8 ps (TNS -83.1 ns); round 2 gained little. Worse than the
       stage's repair (-150.1 ps, TNS -3.19 ns).
   * - 025b
     - From run 024b's clock tree, the 41,604 signal nets whose pins span
       over 40 um given M4 to M7 before global routing: detailed routing
       left 849,005 violations and stopped.
   * - 025c
     - The same for the 4,221 nets over 120 um: routed clean in 15
       minutes, but -160.5 ps before the stage's repair (run 024b: -114.7)
       and -338.5 ps after it. The layers that global routing chooses are
       not the cause on their own.
   * - 025d
     - The same for 18,477 nets over 80 um: detailed routing still had
       220 violations after 22 minutes; stopped.
   * - 025e
     - The routed repair after the stage's repair, on run 024b's repaired
       top: -148.2 ps to -58.5 ps (TNS -2.44 to -1.48 ns), hold +5.9 ps, in
       75 s; four rounds, two kept. Taken into the flow.
   * - 025f
     - The stage's repair with new wires estimated at the M2 and M3
       resistance: -261.4 ps. Dropped.
   * - 025g
     - Top with ``client*_req_ready`` among the direct outputs and the
       client request port buffers spread over four rows (for the drop
       below): detailed routing kept about 1,220 M7 shorts at the port
       buffer rows from its third round on; stopped.
   * - 025h
     - ``client*_req_ready`` among the direct outputs alone: detailed
       routing ended with 29 violations after 20 rounds (740 s), and the
       repair stage's extraction stopped on 18 layout faults. Dropped.
   * - 025i
     - The committed flow on run 024b's netlist and placement: 0 router
       violations, -37.4 ps setup and +5.7 ps hold by the flow's
       extraction, TNS -1.44 ns; rounds 1 to 3 kept (-148.0, -63.1, -55.9,
       -37.3 ps), 4 and 5 undone. 91 pins over the slew limit remain, all
       inputs of client request port buffers, whose nets the flow keeps
       from repair.
   * - 025j
     - Sign-off's ``slack`` and ``electrical`` checks alone on 025i
       (``--only``, its own folder, 21 minutes): both open, as in section
       3.

3 Results of the Sign-off Checks
================================

The lines below are from run 025j (reasons of the listed rows cut).

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 1247 s
         fail slew/func/SS: 288 pins over; worst port_input42161/A 0.6409 ns (at most 0.32), port_input41471/A 0.5713 ns (at most 0.32)
         fail slew/func/TT: 190 pins over; worst port_input42161/A 0.5775 ns (at most 0.32)
         fail slew/func/FF: 100 pins over; worst port_input42161/A 0.5442 ns (at most 0.32)
   OPEN  slack        47 of 51 items passed, 1252 s
         fail setup/func/SS: -0.055897 ns (at least 0), client1_req_op[0] to u_xbar_req.g_client[1].release_charged[1]$_DFFE_PP_/D; 100 of 76020 endpoints miss, by 1.652 ns in all
         fail output_setup/func/SS: -0.021139 ns (at least 0), u_xbar_req.g_client[3].u_port.ready_q$_DFFE_PP_/QN to client3_req_ready; 2 of 1430 endpoints miss, by 0.03053 ns in all
         fail setup/slices_off/SS: -0.055897 ns (at least 0), client1_req_op[0] to u_xbar_req.g_client[1].release_charged[1]$_DFFE_PP_/D; 39 of 67998 endpoints miss, by 0.6021 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-0.055897 hold_slack_ns=0.007627

The slew items of ``slices_off`` and ``scan_shift`` repeat those of
``func``. Every pin over the limit is the input of a client request port
buffer; run 024d had 365 at the slow corner, among them repair buffers on
spine wires. The long spine wires of run 024d (-115.5 ps) are off the
list. The worst setup paths now start at client request inputs, whose
climbs reach their port buffers at up to 0.64 ns of slew, and at the
isolation enable of slice 0's memory channel into the first half merge
(-43.0 ps in ``func``). ``scan_shift`` meets setup (+137.6 ps). Hold is
met in every mode (+7.6 ps).

4 Not Done
==========

- No whole sign-off run of either level on this layout: the top's whole
  run takes over three hours and was not started. The slice's whole run
  024c stands; the top's ``levels``, ``power``, ``ir``, ``drc`` and the
  other checks were not run on 025i.
- The drop on ``VDD_SOC`` (2.33% in run 024d) lies at the row of client
  request port buffers under the south row's middle columns; the one
  attempt to spread them (025g) broke routing.
- The slew of the client request port buffers' inputs: their nets, 200 to
  240 um of M7 over the south row, carry up to 70 fF and 4.3 kohm
  (``client2_req_wdata[199]``), mostly from their neighbours. This run
  tried nothing new there; wider spacing on the climbs failed global
  routing at the pins in runs 023f and 023g.
