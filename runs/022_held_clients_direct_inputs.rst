.. =============================================================================
.. 022_held_clients_direct_inputs.rst : held-client repair and kept client wires
.. =============================================================================

=========================================================
Run 022: Held-Client Repair and Kept Client Request Wires
=========================================================

1 Changes
=========

The slice lets a store pass another client's load that waits for a held
client's response room, in a filled miss entry or in the defer queue, and a
load waits behind a filled miss entry of its sector and behind a deferred
load of its own client. While a slice defers loads, the crossbar grants it
one more load of each client (one register a slice and client), and the
defer queue holds 12 loads. ``make held-store`` and ``make held-load`` pass
and now run in continuous integration. The testbench gained cases for a
held client's store, a forced drain beside deferred loads, two deferred
loads of one missing sector and a failed fill among eight miss entries.

At the top, the client request inputs climb over the south slice row on
one wire each, kept from repair, to one buffer beside their logic
(``DIRECT_INPUTS`` in the top's flow settings). In run 021h the placement
repair had put chains of up to eleven buffers on these nets, which
legalization heaped at the spine's south edge, and the wires zigzagged
between them.

Both levels were built from a clean build folder with eight threads for
layout. The power sequence check counts 615 clamps a slice since the
client and load hold outputs were added (continuous integration had failed
on the old count of 610).

2 Builds and Sign-off Runs
==========================

The runs below were made in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 021k
     - top
     - Whole sign-off run of the top of run 021h (165 minutes), on e22d641.
       SIGNOFF FAIL on ``levels``, with ``slack``, ``electrical`` and ``ir``
       open under their rows. The slice's GDS had been merged again by a
       later ``make`` of the netlist checks, so no slice run matched it,
       and the slices' power was left out (``VDD_GFX`` read 0.00%). Its
       figures were therefore not kept in ``runs/signoff.csv``. Every other
       check passed, among them ``gatesim``, ``crossings``, ``drc``,
       ``lvs``, ``clocks`` and ``mutants`` (26 of 30 and 15 of 20 of the
       control draw).
   * - 022a
     - both
     - First build of the held-client RTL. Slice: 47,342 synthesized cells
       (46,250 in run 021h), 10,945 registers, placed at 66.9%; -8.5 ps
       setup and +9.7 ps hold by the flow's extraction after the repair
       stage, which clocked eleven port registers one buffer later. Top:
       98,074 synthesized cells; 1,352 client inputs kept, 3,378 repeaters
       removed; -211.9 ps setup (TNS -2.68 ns, 78 endpoints), hold
       +5.1 ps, no router violation. The client data inputs no longer lead
       (the worst kept request input misses by 17.8 ps, and
       ``client2_rsp_ready``, which is not kept, by 41.9 ps); the worst
       paths run from slice 7's response stage to client merge 0 across
       the spine, with 260 ps on one routed net between cells 100 um
       apart.
   * - 022b
     - top
     - The repair stage with a buffering step of a few cells at a time
       after sizing. The step took back every change it tried, and the
       routed slack stayed at -211.9 ps. Taken out again.
   * - 022c
     - top
     - The repair stage of 022a built again without that step, the same
       figures as 022a. This is the layout signed off below.
   * - 022d
     - slice
     - Whole sign-off run of the slice of 022a, after the top's last
       ``make``, recorded. SIGNOFF FAIL on ``slack`` alone: setup
       -4.9 ps at the slow corner on two endpoints (6.3 ps in all), from
       ``req_addr[2]`` into the request buffer's read pointer, now listed.
       Hold +9.2 ps, drop 0.39% (2.47 mV) on ``VDD`` and ``VSS``, 153.6 mW,
       mutants 27 of 30 and 17 of 20 of the control draw.
   * - 022e
     - top
     - Sign-off checks ``slack``, ``electrical`` and ``clocks`` on 022c.
       Setup -139.3 ps at the slow corner (62 endpoints in ``func``, TNS
       -1.91 ns), +4.3 ps typical, +38.7 ps fast; hold +3.9 ps at the fast
       corner; each slice's clock pin 3.8 ps short of the period by its
       slow view; output setup met; 498 pins over the slew limit at the
       slow corner, 398 of them the inputs of the client port buffers,
       whose kept wires run from the pin to the middle of the port's loads,
       up to 537 um where those loads spread along the spine. The other
       100 are logic and repair buffer inputs (441 in all in run 021j). The
       ``clocks`` check passed (24 of 24 items).
   * - 022f
     - top
     - Sign-off checks ``power`` and ``ir`` on 022c with the slice's run
       022d beside it, each slice counted at its run's 153.6 mW and 1.35 W in
       all. Drop 3.44% on ``VDD_GFX`` (at slice 4), 3.21% on ``VSS`` and
       2.16% on ``VDD_SOC`` against 2.0%, as in run 021j on the same grid.

3 Slice Timing
==============

The slice's worst path runs from ``req_addr[2]`` through the request
buffer's bypass and the miss table's set-busy check into the take signal
of the request buffer. The held-client checks add terms to the store and
load checks at S0, and synthesis met the clock with no picosecond to
spare. The repair stage's late-clock step leaves the read pointer and
``in_ready`` alone, since their outputs feed the same checks with under
45 ps to spare. One layout was made on this RTL.

4 Figures Before and After
==========================

The table compares the sign-off figures of the two layouts.

=========================  ======================  ======================
Figure                     Run 021 (021h to 021k)  Run 022 (022a to 022f)
=========================  ======================  ======================
Slice cells                46,250                  47,342
Slice utilization          65.9% placed            66.9% placed
Slice sign-off setup       +8.2 ps                 -4.9 ps
Slice sign-off hold        +8.9 ps                 +9.2 ps
Slice mutants              24 of 30                27 of 30
Top setup, slow corner     -206.4 ps, 115 ends     -139.3 ps, 62 ends
Top setup, typical         -88.4 ps                +4.3 ps
Top hold, fast             +5.4 ps                 +3.9 ps
Top slew pins, slow        441                     498
Top drop, VDD_GFX          3.44%                   3.44%
=========================  ======================  ======================

5 Mutants of the Whole RTL
==========================

On the held-client RTL the whole draw's control part caught 13 of 20 in
continuous integration on 04afe71 (one of them by a run that hung), against 70%. Two of the survivors were
the response stall counters of slices 1 and 3, which only slice 0's held
client store case reached. With that case run in every slice, ``make
mutants`` on ed3a792 caught 26 of 30 and 14 of 20 of the control draw (one
of each by a run that hung), and passed.

6 Not Run
=========

No whole sign-off run of the top was made on the layout of 022c, so its
``gatesim``, ``mutants``, ``crossings``, ``drc``, ``lvs`` and ``levels``
checks have not been judged on it. Flat timing was not run. The slice's final netlist got no answer from the
project's equivalence check: three runs used up the 600 s budget, one of
them with the reset named, and one with a 2,400 s budget ended after 7
minutes with no relation found between the registers, while sign-off's own ``equiv`` and ``rtl`` checks of the same
layout passed; that check is listed and left out of continuous
integration.
