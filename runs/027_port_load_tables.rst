.. =============================================================================
.. 027_port_load_tables.rst : port load tables, top grid, whole runs
.. =============================================================================

===============================================================
Run 027: Port Load Tables, a Wider Top Grid and Whole Runs
===============================================================

1 Changes
=========

A store that reached a slice while a load of its own client to the same
sector was still unread there waited at S0 behind that load. When the load
waited for the response room of a client that held ``rsp_ready`` at 0, every
later request to that slice waited too, other clients' releases included
(``make held-own-store`` failed at 8 and 4 slices).

Each client port now keeps eight unanswered loads by slice, sector address
and ``req_id``, from the cycle that the load leaves the port until the
slice reports it read on its new ``ctl_read_valid`` output, and counts the
loads beyond eight for each slice. A store waits at the head of its port
while an entry matches its slice and sector or while its slice has a
counted load, so it stops only its own client. The first version ended an
entry when the load's response left the slice; the review of section 9 of
the design review showed that this held a store behind a load that had hit
(RV-27), and that a repeated ``req_id`` could take the count below zero and
stop a client for good (RV-29). Both are mended, and the slice has 628
clamped outputs.

What is left is the storing client's own release. It covers the store,
which must take effect after the load, and the load waits for the holding
client, so the release waits too (``make held-own-release`` fails). Mending
it would take a copy of the load's sector apart from the bank, so that the
store could reach the fabric before the load is answered. The filled miss
entry keeps its sector in the bank, and the deferred load has not read yet,
so the copy would need room for every load of a client that the holding
client can stop: up to the 12 deferred loads and 8 filled entries of a
slice, 256 bits each, which the slice's frozen outline cannot hold beside
its 70% placement. Writing the store into the buffer alone and dropping
the bank's sector after the load was read fails where another client's
write-back store had dirtied that sector after its fill.

Two RTL changes aimed at the worst top paths of run 026e: the port's flags,
target and op on the free clock, and the waiting-release count formed
before the accepted release selects it. The top grid's M9 straps are 3.4 um
wide (2.8 um before) and the slices' M8 straps 1.7 um (1.6 um), and the
client port bands are 34 um tall (30 um).

2 Builds and Runs
=================

Both levels were built from a clean build folder on a new machine, on
eight threads for layout. The runs below were made in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 027a
     - top
     - The top of run 026e rebuilt from d5db48e on the new machine:
       -37.4 ps by the flow's extraction after the repair stage, as in
       run 026e, so the flow repeats on this machine.
   * - 027b
     - slice
     - The slice with ``ctl_read_valid``, ``ctl_read_client`` and
       ``ctl_read_id`` (daf84e1): 50,900 synthesized cells (50,620
       before), no router violation, setup +9.6 ps and hold +11.2 ps by
       the flow's extraction, 70% utilization at the end.
   * - 027c
     - top
     - The new RTL with 30 um port bands (ee6cbf3): 107,424 synthesized
       cells against 97,811, within the 108,000 of the size check. Global
       routing found its tightest spot at the top edge of client 3's port
       band (137% at 430 um, 232 um), where the port input buffers, the
       band's registers and slice 6's memory-channel clamps meet, and the
       router left 20 violations there after 20 rounds, so the repair
       stage's extraction refused the layout (RCX-0577).
   * - 027d
     - top
     - 027c with 34 um port bands (ef14f3a): the tightest spot back at the
       client pins on the south edge (138%), no router violation, and
       -58.8 ps (TNS -2.28 ns) and hold +7.0 ps by the flow's extraction
       after the repair stage.
   * - 027e
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 027b,
       after the top's last build.
   * - 027f
     - top
     - Whole sign-off run with ``--record`` on the top of run 027d and
       the slice GDS of run 027e, stopped after 4.5 hours, with its
       ``lvs``, ``routing``, clock, ``sdc`` and ``levels`` checks and its
       scan-shift port audit not ended; the port audits of ``func`` and
       ``slices_off`` took about two hours each, and ``drc`` 2.7 hours.

The grid was compared at the top's floorplan with the router's own drop
analysis, each slice at 167.2 mW, sign-off's source points, and M8 and M9
at 0.01. These figures are relative, since the same analysis read 1.10%
where sign-off read 3.73% on ``VDD_GFX``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Grid
     - ``VDD_GFX``
     - ``VSS``
   * - run 026e's grid
     - 1.10%
     - 2.07%
   * - M9 straps 3.4 um
     - 1.03%
     - 1.86%
   * - M8 over the slices 2.0 um (breaks its 1.0 um spacing rule)
     - 0.99%
     - 1.90%
   * - M7 at 5.4 um over the whole south row (crowds the client pins)
     - 0.90%
     - 1.65%
   * - M7 straps 1.088 um over the south row's middle columns
     - 0.97%
     - 1.68%
   * - M9 3.4 um and M8 over the slices 1.7 um (taken)
     - 1.00%
     - 1.82%

3 Results
=========

The slice's whole run 027e ended as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1473 s
   figures: ... power_mw=166.36 period_ns=0.7407 setup_slack_ns=0.021177 hold_slack_ns=0.010521 ...
   SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that the top's whole run 027f ended gave the following.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 3410 s
         fail slew/func/SS: 322 pins over; worst port_input46259/A 0.672 ns (at most 0.32)
   OPEN  slack        49 of 51 items passed, 3428 s
         fail setup/func/SS: -0.060214 ns (at least 0), client3_req_wdata[244] to
              u_xbar_req.g_client[3].u_port.head_data[283]$_DFF_P_/D; 130 of 79315 endpoints miss, by 1.567 ns in all
         fail setup/slices_off/SS: -0.060214 ns (at least 0), ...; 119 of 71213 endpoints miss, by 1.456 ns in all
   PASS  drc          3 of 3 items passed, 9672 s
   OPEN  ir           0 of 3 items passed, 12897 s
         fail drop/VDD_GFX: 3.5478 % (at most 2), 22.4 mV at g_slice[6].u_slice (433.701, 101.007)
         fail drop/VDD_SOC: 2.3124 % (at most 2), 14.6 mV at clkbuf_leaf_2__042105_ (281.34, 237.33)
         fail drop/VSS: 3.2749 % (at most 2), 20.6 mV at g_slice[5].u_slice (258.741, 102.357)
   (stopped before lvs, routing, clocks, sdc, levels and the scan_shift port audit ended)

The figures against the earlier hand-ins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Run 023k
     - Run 026f
     - Run 027f
   * - Top setup, ``func``, slow corner
     - -52.2 ps, 63 endpoints, 1.03 ns
     - -57.6 ps, 101 endpoints, 1.70 ns
     - -60.2 ps, 130 endpoints, 1.57 ns
   * - Top setup, ``slices_off``
     - -52.2 ps
     - -57.6 ps, 40 endpoints, 0.65 ns
     - -60.2 ps, 119 endpoints, 1.46 ns
   * - Slew pins over, slow corner
     - not in the record
     - 288
     - 322
   * - Drop ``VDD_GFX``, ``VSS``, ``VDD_SOC``
     - 3.50%, 3.26%, 2.23%
     - 3.73%, 3.49%, 2.32%
     - 3.55%, 3.27%, 2.31%
   * - Slice power
     - 156.1 mW
     - 167.2 mW
     - 166.4 mW
   * - Top cells, synthesized
     - not in the record
     - 97,811
     - 107,424

The worst setup paths are those of run 026e: client request inputs through
their climbs into the ports' head and release registers, and the slice
arbiters' grants back to the ports' head clock gates. The flow's path
report of run 027d shows why moving the port's flags, target and op to the
free clock gained nothing: the port's clock gate stands in the tree about
180 ps ahead of the registers, gated or not (its clock pin at 422 ps, the
port's ``head_valid`` at 619 ps), so a path from any port register through
the arbiters into that gate keeps the same handicap. The port load tables
add registers that take the same grant (``store_gate``, the per-slice
counts, -42.4 ps by the flow's extraction) and one more term in each
arbiter's request. The worst path into a waiting-release count, formed by
selection now, reads -51.3 ps (client 0), against -57.6 ps (client 1) in
run 026f.

4 Not Done and Open
===================

- The storing client's own release behind its store, which waits for its
  own load held by another client (``make held-own-release`` fails at 8 and
  4 slices), against the Interface Specification, section 4.5.
- Top setup, slew and drop, listed with the figures above in
  ``signoff/pending``. Setup and slew are past run 026f's figures.
- The review's rate cases (RV-28) were not rerun on the final version of
  the tables.
- ``make ci`` was not run on a clean clone of this code in this run; its
  parts ran on the tree: both levels' bench, the held-client, scan,
  power-sequence, reset-pulse, poison, owner, snoop and 4-slice checks,
  mutants, the floorplan checks on both placed layouts, the slice's early
  check, the routed checks and the equivalence of the top's final netlist
  with the RTL (equivalent, exit 0).
