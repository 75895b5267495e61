.. =============================================================================
.. 024_owners_parked_loads.rst : write owners, failed parked loads, new layout
.. =============================================================================

===========================================================
Run 024: Write Owners, Failed Parked Loads and a New Layout
===========================================================

1 Changes
=========

A failed or poisoned write was charged to every client that had stored into
its slice since the last release marker there, so one client's failed sector
reached nearly every client's next release. Each slice now keeps the owners
of its dirty sectors in a 64 x 64 register file (one row a set, four client
bits a sector) and the clients of each buffer entry in flops, and each write
carries them to the release engine on ``mem_clients``. A full store replaces
the owners of its sector or entry. The engine charges a write to those
clients and to the releases open in its slice. The change adds an 18th macro
to each slice, against the specification's 136 in all, and was reviewed
(design review, section 8, RV-23 to RV-26).

A load parked on a live buffer entry sent its read once the drain had passed
that entry. With more entries ahead of it on the slice's channel the read
could reach the top after the write had been acknowledged with an error, and
the load returned memory's older data without ``rsp_error``. The random run
with seed 3 at 4 slices showed it (client 0's write of ``08bc20`` failed at
564.7 ns and the load's read left at 580.5 ns). A failed buffer write now
marks the miss entries of its sector, and their fills answer with the error
bit. The same closes a load parked on a write that a fabric reset fails.

The slice's floorplan puts the owner register file at the north end of the
middle region. East of the tag stack it had taken the ground between the
tags and the east banks' address pins, and the flow's extraction gave
-52.2 ps on the tag compare to bank select path (197 endpoints). The drain
request now takes its reasons (threshold, walker, parked load) from a
register, which kept two pointer subtractions off the S0 grant; sign-off had
found -5.6 ps there. At the top, M7 over the outer columns of the south row
takes straps at 5.4 um a net, where the drop of run 023k was worst; the
client climbs lie under the two middle columns only.

A store to the sector of its own client's load that waits for another
client's response room still waits at S0 and holds the slice's later
requests, other clients' releases included (``make held-own-store`` fails,
listed). A mend was worked through and none was found that fits the slice:
with the older data of such a load only in fabric memory, the store must
either be held where another client's release does not cover it, which the
Interface Specification, section 8, does not allow, or the load's read must
be sent first with a miss entry reserved, which a held client's filled
entries can all take. Holding room for the store and the six requests that
can still arrive behind it comes to about 2,300 flops, which the locked
outline has no room for.

2 Builds and Sign-off Runs
==========================

The runs below were made in this order, on eight threads for layout.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 024a
     - slice
     - Owners, failed parked loads, owner file at the north end, drain
       reasons from a register: 50,620 synthesized cells (46,581 in 023a),
       placed at 69.1% (66.2%), +2.8 ps setup and +9.8 ps hold by the
       flow's extraction; sign-off's slack check gives +7.6 ps and +9.7 ps.
       With the owner file east of the tag stack the same RTL gave -52.2
       ps, and without the drain register -8.6 ps (sign-off -5.6 ps).
   * - 024b
     - top
     - The layout of 024a's slice with the new grid: no router violation,
       -150.1 ps setup (TNS -3.19 ns, 144 endpoints) and +5.0 ps hold by
       the flow's extraction after the routed repair, on long spine wires
       from the request stages to the far stages and from the slices'
       memory channels to the half merges, each driven through two or
       three weak buffers from the slew repair. The same netlist with the
       grid of run 023 gave -340.0 ps, and a routed repair with buffering
       on the worst tenth of the failing ends -151.0 ps.
   * - 024c
     - slice
     - Whole sign-off run with ``--record``: SIGNOFF PASS, 28 checks passed
       and 6 not applicable. Setup +7.6 ps, hold +9.7 ps, port registers
       11.0 ps off the mean clock arrival, drop 0.392% at 167.2 mW,
       mutants 26 of 30 and 17 of 20, coverage 100%. A first start failed
       ``structure`` at once, on the unread-input allowance of
       ``ack_error``, which the slice now reads; it was stopped, the
       allowance removed, and the run started again.
   * - 024d
     - top
     - Whole sign-off run with ``--record`` on the top of 024b, alone on
       the machine, which had not ended at the hand-in (the port audit of
       ``scan_shift`` was still running after 175 minutes; ``lvs``,
       ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
       ``levels`` and ``goals`` had not reported).

3 Results of the Top's Sign-off Run
===================================

The lines below are from run 024d.

.. code-block:: text

   FAIL  slack        47 of 51 items passed
         fail output_setup/func/SS: -0.021483 ns, g_client_reset[3].u_port_reset.u_sync.stage1$_DFF_P_/QN to client3_req_ready
         fail setup/func/SS: -0.11549 ns, g_slice[6].u_slice/mem_wdata[155] to g_mem_merge[1].u_merge.out_data[199]$_DFF_P_/D; 133 of 76020 endpoints miss
         fail setup/slices_off/SS: -0.10599 ns, u_xbar_req.g_slice[7].u_stage.head_data[139]$_DFF_P_/QN to u_xbar_req.g_slice[7].g_far.u_far_stage.data_q[139]$_DFF_P_/D
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 365 pins over; worst _141374_/B2 0.6781 ns (at most 0.32)
   OPEN  ir           2 of 3 items passed
         fail drop/VDD_SOC: 2.3332 % (at most 2), 14.7 mV at rebuffer23496 (280.8, 233.55)
   PASS  drc          3 of 3 items passed

Checks that passed: lock, rebuilt, size, structure, design, equiv,
placement, rtl, bench, coverage, gatesim, grid, macros, parasitics,
corners, power, mutants, crossings and drc. The output budget of
``client3_req_ready`` was met in run 023k and is not yet listed there, so
the run would end in SIGNOFF FAIL; it is listed now.

The power check noted that the power of ``l2_slice`` is only what its
Liberty states: the slices were counted at 0 W, so the drop figures of
``VDD_GFX`` (0.00%) and ``VSS`` (1.87%) measure the top's cells alone. The
top's ``make equiv-siargao_l2``, run at 06:32 after the slice's run 024c
ended, rebuilds the top's netlist through the slice's views, and the make
of the slice's final stage merged its GDS again with a new time stamp; the
slice's DEF and netlist are unchanged, but no slice run judged that GDS.
The top's ``levels`` check will fail for the same reason. The grid of run
024b has therefore not been judged with the slices' power.

4 What Was Not Done
===================

- The top's timing was not repaired beyond the flow's routed repair; one
  variant with buffering on the worst tenth of the failing ends gave no
  gain (-151.0 ps).
- The store behind its own client's waiting load (``make held-own-store``)
  is not mended (section 1).
- Continuous integration ran on a clean clone of 22b4695 up to the power
  sequence, whose clamp count was then mended; the rest passed one by one
  in the working tree, not as one run.
