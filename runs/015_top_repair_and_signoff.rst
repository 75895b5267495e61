.. =============================================================================
.. 015_top_repair_and_signoff.rst : routed top, repair stage and sign-off
.. =============================================================================

=====================================================
Run 015: Routed Top, Repair Stage and Whole Sign-off
=====================================================

1 Slice
=======

The slice's whole sign-off run (``signoff run signoff/l2_slice.toml -j 4``)
was made again on a clean checkout of c1bb2c0, whose slice RTL and flow are
those of the later commits, and gave SIGNOFF PASS in 5,551 s:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

The lock was not compared, because the checkout stood outside the
project's own folder. Its folder ``build/signoff/l2_slice`` served the top's
level check below.

2 Top Through Routing
=====================

The top of run 014f (commit 35c8305) was taken through its clock tree,
global and detailed routing and GDS at 8 threads in 25 minutes. The router
ended with no violation. The flow's report on the routed top gave
-165.5 ps setup (TNS -91.7 ns) at the slow corner and -46.9 ps hold at the
fast corner. The worst setup paths ran from the ``rst_gpu_n`` pin into the
client ports' release counters, and the worst hold paths from the client
request pins into the port registers, whose clock comes through their
stages' clock gates about 110 ps after the mean arrival that the port
budgets count from.

A whole sign-off run was started on that database and stopped after its
first checks, when the repair stage below was ready. It had passed design
and coverage, and found the top's size (97,001 cells against 102,000) and
structure clean, which left their pending rows to be removed.

3 Repair Stage
==============

``flow/siargao_l2/eco.tcl`` times the routed top on the flow's extraction,
repairs hold and then setup with 5 ps in hand, and routes the touched nets
again, as the slice's repair stage does.

.. list-table:: Routed top before and after the repair stage (flow's extraction)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Routed
     - Repaired
   * - Setup WNS, slow corner (ps)
     - -165.5
     - -73.4
   * - Setup TNS (ns)
     - -90.4
     - -63.4
   * - Hold WNS, fast corner (ps)
     - -30.5
     - +1.9
   * - Hold buffers inserted
     -
     - 10,206
   * - Router violations
     - 0
     - 0

The setup repair changed few cells. A second pass on the repaired
database, in TNS mode as well, was taken back by the tool because no step
paid for its area. The 2,954 violating endpoints group as follows.

.. list-table:: Violating endpoints after the repair stage, by start and end
   :header-rows: 1
   :widths: 56 14 14

   * - Start and end
     - Endpoints
     - Worst (ps)
   * - client port head register to slice arbitration stage
     - 1,630
     - -67.4
   * - memory merge register to the engine's held data
     - 169
     - -52.8
   * - client release state to slice arbitration stage
     - 115
     - -58.4
   * - return half merge to half merge
     - 102
     - -63.8
   * - client port to client output stage
     - 66
     - -48.0
   * - slice arbitration stage to slice request pins
     - 62
     - -55.2
   * - slice grants to the client port stages' clock-gate enables
     - 5
     - -73.4

The request broadcast dominates: each client's port registers, under the
two middle columns, reach the arbitration stages of all eight slices
through up to 400 um of wire, and the repeaters on those wires are small.
The client port's clock-gate enables wait for the grants of the slice
arbiters and return across the same distance. Both call for an RTL
change, a copy of each client's request in each half or a registered
grant, which would add one cycle to the load hit (9 to 10 of 12).

4 Whole Sign-off
================

The whole run (``signoff run signoff/siargao_l2.toml -j 4 --record``) ran
on the repaired top, at the content of commit 4f96816, from 07:00. It
passed the checks below and was then killed by the machine running out of
memory at about 08:23, in its timing, while the CI run of 180e52a analysed
its mutants beside it. The sign-off command's own process held 18.8 GB when
it was killed, so the top's whole run needs the machine to itself. No row
reached ``runs/signoff.csv``.

.. code-block:: text

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed (25 of 30 caught)

Its timing had finished ``func`` at the typical and slow corners when it
was killed. Flat timing (``make flat-timing``) read that run's extraction
and the slice's sign-off output and gave the figures below.

==========  ======  ==============  =============
Mode        Corner  Setup WNS (ps)  Hold WNS (ps)
==========  ======  ==============  =============
func        slow    -100.9          -7.3
func        fast    +65.4           -6.4
slices_off  slow    -115.5          -4.3
slices_off  fast    +73.8           -6.2
scan_shift  slow    +59.2           -7.3
scan_shift  fast    +358.8          -6.4
==========  ======  ==============  =============

The hold misses lie inside the top, where the flow's extraction had shown
+1.9 ps. The worst setup paths across a slice boundary start at the
arbitration stages of slices 1 and 5 (-48.5 ps into slice 1's request
buffer).

5 Crossings
===========

The crossings check, first reached at the top in this run (``--only``,
after the whole run was killed), found 4,491 crossings in ``func`` and
4,427 in ``slices_off`` without an entry. With the entries now in
``signoff/siargao_l2.toml`` it passes 9 of 10 items:

.. code-block:: text

    OPEN  crossings    9 of 10 items passed, 734 s
          fail synchroniser/rst_fabric_n: rst_fabric_n to
          u_fabric_reset_sync.stage1: stage 1 of 2 must feed one flip-flop
          of its own clock and nothing else, and feeds fabric_rxdat_lcrdv,
          fabric_rxreq_lcrdv, fabric_rxrsp_lcrdv and 19 more

The first stage of each reset synchronizer also feeds the handshake force,
which holds the ports closed from the first edge that samples the pin low.
The force could take the second stage and the pin alone if the ports close
a cycle later, which needs the logic behind them to be reset a cycle later
too (review finding RV-1). The remaining checks of the top (macros, grid,
power, drop, DRC, LVS, the timing checks, levels and record) were not run
in this session.
