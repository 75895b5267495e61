.. =============================================================================
.. 026_ready_outputs_whole_runs.rst : request-ready outputs, whole runs
.. =============================================================================

=====================================================================
Run 026: Request-Ready Outputs and Whole Sign-off Runs of Both Levels
=====================================================================

1 Changes
=========

The slice and the RTL are those of run 024; the top's netlist, floorplan,
placement, clock tree and routing are those of run 025i.

The request-ready outputs left the top's repair stage with chains of
buffers that stood within a few microns of each other. ``client3_req_ready``
ran from its port's ready register through two gates and then seven
buffers inside 8 um (110 ps) before its climb; ``client1_req_ready`` came
from a gate 67 um east of its pin through three buffers, the first beside
the pin. The flow's extraction of run 025i read -40.1 ps on the first.
After the rounds of routed repair, the repair stage now takes each chain
off, puts one strong buffer where the climb leaves the south row straight
above the pin, and a second beside the gate where that stands more than
40 um away, and routes the touched nets (``ready_outputs.tcl``, named by
``ECO_DIRECT_OUTPUTS``).

The Interface Specification, section 4.5, no longer lists the store that
waits on its own client's held load among the delays that a held client
may cause. It stays an open fault (section 4).

2 Builds and Runs
=================

The runs below were made in this order, on eight threads for layout. 026b
and 026d ran the top's flow from its floorplan in scratch trees, with
the changes named there, which were not kept.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 026a
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 024a,
       whose GDS the top of run 025i merged: SIGNOFF PASS, 28 checks
       passed and 6 not applicable, every recorded figure equal to run
       024c's (setup +7.6 ps, hold +9.7 ps, 167.2 mW).
   * - 026b
     - top
     - The client pins spread over the whole south row, each client under
       an equal share of its half (about 4.1 pins a micron against 8.1),
       the port bands above them, and M7 at 10.8 um over every south
       column: -154.3 ps at placement (-44.4 ps for the unchanged
       floorplan on the same threads), 0 router violations, and -178.8 ps
       (TNS -4.07 ns) after the repair stage. The outer clients' port
       logic moved 175 um from the middle, and the worst paths became the
       response merges into client 0's output stage (-178.8 ps at its
       clock gate) and the request ports' head clock gates (-59 to
       -67 ps, against -37.4 ps). Dropped.
   * - 026c
     - top
     - Run 025i's repair stage again with the request-ready outputs taken
       to one buffer above the pin: the outputs at +14.6, -13.3, +33.7
       and +44.7 ps (clients 0 to 3) by the flow's extraction, the top at
       -37.4 ps, TNS -1.40 ns, hold +5.8 ps, no router violation.
   * - 026d
     - top
     - 026b with twice the M7 spacing on the request climbs; stopped at
       its floorplan once 026b had been read.
   * - 026e
     - top
     - 026c with a second buffer beside a gate more than 40 um from its
       pin (clients 0 and 1): the outputs at +13.8, +26.7, +48.6 and
       +44.7 ps, the top at -37.4 ps, TNS -1.33 ns, hold +5.8 ps, no
       router violation. Committed (a6dbd2b).
   * - 026f
     - top
     - Whole sign-off run with ``--record`` on the top of 026e, after run
       026a with no make between them, alone on the machine, on eight
       cores (a second swap file of 16 GB was added seven minutes in, when
       memory ran short): SIGNOFF FAIL after 184 minutes, on the pending
       row of the output budgets, which no longer failed; 27 checks
       passed, and ``slack``, ``electrical`` and ``ir`` were otherwise
       open on listed rows. The row was then taken out of the list.

3 Results of the Top's Sign-off Run
===================================

The lines below are from run 026f (the reasons of the listed rows cut).

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 2726 s
         fail slew/func/SS: 288 pins over; worst port_input42161/A 0.6409 ns (at most 0.32)
   FAIL  slack        49 of 52 items passed, 2735 s
         fail pending/output_setup/*: nothing fails under the pending row siargao_l2:slack:output_setup/*: remove the row
         fail setup/func/SS: -0.057575 ns (at least 0), client1_req_op[0] to u_xbar_req.g_client[1].release_charged[1]$_DFFE_PP_/D; 101 of 76020 endpoints miss, by 1.702 ns in all
         fail setup/slices_off/SS: -0.057575 ns (at least 0), client1_req_op[0] to u_xbar_req.g_client[1].release_charged[1]$_DFFE_PP_/D; 40 of 67998 endpoints miss, by 0.6534 ns in all
   PASS  drc          3 of 3 items passed, 5977 s
   OPEN  ir           0 of 3 items passed, 7213 s
         fail drop/VDD_GFX: 3.7251 % (at most 2), 23.5 mV at g_slice[6].u_slice (433.701, 101.007)
         fail drop/VDD_SOC: 2.3233 % (at most 2), 14.6 mV at rebuffer23523 (281.124, 233.55)
         fail drop/VSS: 3.4883 % (at most 2), 22 mV at g_slice[5].u_slice (258.741, 102.357)
   PASS  lvs          7 of 7 items passed, 10524 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL siargao_l2 (not signed off): 27 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna, faults, record
   figures: power_mw=1461.4 period_ns=0.7407 setup_slack_ns=-0.057575 hold_slack_ns=0.007637

Checks that passed: lock, rebuilt, size, structure, design, equiv, bench,
rtl, coverage, placement, macros, crossings, gatesim, power, grid,
mutants, parasitics, corners, drc, exceptions, clocks, constrained, sdc,
routing, lvs, levels and goals.

The request-ready outputs meet their budgets at +28.2 ps
(``client1_req_ready``) to +57.1 ps; run 025j had -21.1 ps and -9.4 ps.
Setup is 1.7 ps worse than in run 025j (-55.9 ps): the new buffers'
legalization moved cells, and global routing took 319 nets again. The list is
led by the same paths: ``client1_req_op[0]`` into the port's release
registers, ``client2_req_wdata`` into the head register, and the isolation
enable of slice 0 into the first half merge (-43.0 ps). The earlier top
of run 023c read -52.2 ps.

Each slice was counted at its run's 167.2 mW. The drop on ``VDD_GFX`` and
``VSS`` follows the slices' power: run 023k's 3.50% and 3.26%, at
156.1 mW a slice, scale to 3.75% and 3.49%. The worst points moved from
the outer columns of the south row (slice 4 in run 023k), whose M7 now
takes straps at 5.4 um a net, to its middle columns, where M7 keeps
10.8 um for the client climbs. The drop on ``VDD_SOC`` sits at the row of
client request port buffers, as in run 024d (2.33%).

4 Not Done and Open
===================

- The store that waits at a slice's first stage on its own client's load,
  which waits for the response room of a client that holds ``rsp_ready``,
  still holds that slice's later requests, other clients' releases
  included (``make held-own-store`` fails at 8 and 4 slices). No mend was
  found that fits the locked outlines and the specification's throughput.
  A release of another client that reaches the slice later covers the
  store, so the store has to reach the fabric whatever the held client
  does, and the load still has to return the sector from before it. That
  sector can stay in the cache only with a miss entry and a way of its
  set, which the held client's filled misses can all hold, and the load's
  data can leave only through the shared response queue and the top's
  two-entry return stage of each slice, which the held client fills; one
  lane a client through both comes to about 17,000 flops in the top by
  count. Holding each store in the crossbar while its client has a load
  to the same slice unanswered closes every case, but stalls a store
  behind every earlier load of its client to that slice, about ten cycles
  for a hit, and holding it only while the slice is under response
  pressure leaves the requests already past the crossbar.
