.. =============================================================================
.. 023_request_buffer_port_climb.rst : request buffer before S0, shorter climbs
.. =============================================================================

=========================================================
Run 023: Request Buffer Before S0 and Shorter Input Climbs
=========================================================

1 Changes
=========

The slice's worst path in run 022 ran from ``req_addr[2]`` through the
request buffer's bypass, the miss table's set-busy check and the take
signal back into the buffer's own read pointer and ``in_ready``. The take
decides whether an arriving request is stored, so the path was real for the
count and write pointer and could not be cut by constraints. The bypass is
gone: every request is stored in the two-entry buffer and S0 takes it from
the buffer's head a cycle later, so the slice's request ports reach
registers only. The load hit takes one cycle more, 9 cycles for the near
slices and 10 at worst against the limit of 12. The change was reviewed
(design review, section 7, RV-19 to RV-22, documents only).

At the top, each client request input still climbs over the south slice row
on one wire kept from repair, but the wire now ends at a buffer at the
spine's edge straight above its pin, in place of a buffer at the middle of
the port's loads. The buffer's own net lies in the spine, where repair may
work on it.

Both levels were built from a clean build folder on a new machine, with
eight threads for layout. The build of 022's commit on that machine gave
the same figures as run 022a and 022c (slice -8.5 ps, top -211.9 ps after
the routed repair).

2 Builds and Sign-off Runs
==========================

The runs below were made in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 023a
     - slice
     - The request buffer before S0. Synthesis 46,581 cells (47,342 in
       022a) and 2 ps to spare where 022a had none; placed at 66.2%
       (66.9%); +20.0 ps setup and +9.4 ps hold by the flow's extraction
       after the routed repair (-8.5 ps and +9.7 ps), which now delays no
       port register's clock.
   * - 023b
     - top
     - Climbs ending at the spine's edge, with repair of slew and load over
       the whole design after the buffers went in. That repair put weak
       buffers on the request broadcast from the client port registers,
       which timing repair had sized: -215.5 ps setup and TNS -275 ns on
       the routed database before its repair (1,635 endpoints from the port
       registers to the slices' request stages), and 34 router violations
       that the routed repair could not clear. Discarded.
   * - 023c
     - top
     - The same with every other net held during that repair, which then
       found nothing to repair on the buffers' nets. -43.5 ps placed
       (-111.2 ps in 022c), -81.7 ps setup, TNS -1.15 ns and +4.5 ps hold
       after the routed repair (-211.9 ps, -2.68 ns, +5.1 ps), no router
       violation.
   * - 023d
     - slice
     - Sign-off checks ``slack``, ``electrical`` and ``clocks`` on 023a:
       setup +27.1 ps at the slow corner, hold +9.2 ps at the fast one.
       The slice's setup rows were removed from the pending list.
   * - 023e
     - top
     - Sign-off checks ``slack`` and ``electrical`` on 023c, stopped in the
       port audit once the timing reports were written. Setup -52.2 ps at
       the slow corner in ``func`` and ``slices_off`` (-139.3 ps in 022e),
       +30.2 ps typical, +75.3 ps fast; hold +2.9 ps at the fast corner;
       each slice's clock pin meets its minimum period. 373 pins over the
       slew limit at the slow corner (498), 276 of them at the climbs'
       buffers.
   * - 023f
     - top
     - Climbs given three times the spacing on M5 to M7 by a non-default
       rule (``create_ndr -name port_climb -spacing {M5:M7 *3}`` and
       ``assign_ndr`` on each kept net, in the placement repair). Global
       routing failed with 2,641 edges short of tracks, all at the pins on
       the south edge.
   * - 023g
     - top
     - The same with twice the spacing on M7 alone. Global routing failed
       the same way, 2,761 edges short. Neither change was kept.

   * - 023h
     - slice
     - Whole sign-off run of the slice on 11cddef, after the top's last
       ``make``. Every check of the design passed, and ``record`` failed
       on the load hit (10 cycles, 9 recorded) and the setup slack, since
       the recorded figures were those of run 022d. The figures were
       recorded (7195122).
   * - 023i
     - slice
     - Whole sign-off run of the slice on 7195122: SIGNOFF PASS. Setup
       +27.1 ps, hold +9.2 ps, port registers within 10.8 ps of the mean
       clock arrival, drop 0.394% (2.48 mV) on ``VDD`` and ``VSS``,
       156.1 mW, mutants 26 of 30 and 17 of 20 of the control draw,
       coverage 100% of lines and branches.
   * - 023j
     - top
     - Whole sign-off run of the top, started beside run 023i. The
       machine's memory ran out seven minutes in and the run was killed.
   * - 023k
     - top
     - Sign-off run of the top of run 023c with every check but ``drc``,
       alone on the machine, so that it could end within the session.
       ``setup`` fails at the slow corner in ``func`` (-52.2 ps, 63
       endpoints, 1.03 ns in all) and ``slices_off`` (52 endpoints), and
       ``slew`` in every mode (372 pins at the slow corner, 232 typical,
       137 fast), and ``ir`` (3.50% on ``VDD_GFX``, 3.26% on ``VSS``, 2.23%
       on ``VDD_SOC`` at a climb's buffer, against 2.0%), all listed. ``lock``, ``rebuilt``, ``size``,
       ``structure``, ``design``, ``equiv``, ``placement``, ``rtl``,
       ``coverage``, ``bench``, ``crossings``, ``macros``, ``gatesim``,
       ``grid``, ``mutants`` (27 of 30, 16 of 20 of the control draw),
       ``parasitics``, ``corners`` and ``power`` (each slice counted at the
       156.1 mW of run 023i) passed. ``lvs``, ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record`` had not ended when
       this record was written, about 115 minutes in.

The summary of run 023i is shown below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 148 s
   PASS  crossings    2 of 2 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 1485 s
   PASS  slack        36 of 36 items passed, 1750 s
   PASS  ir           2 of 2 items passed, 1985 s
   PASS  clocks       10 of 10 items passed, 2320 s
   PASS  gatesim      24 of 24 items passed, 2798 s
   PASS  drc          3 of 3 items passed, 2868 s
   PASS  mutants      2 of 2 items passed, 3219 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Slew of the Client Request Climbs
===================================

The climbs' buffers stand where the wire leaves the south row, but
legalization stacks them up to 30 um into the spine, because the clients'
pins are packed under the two middle columns of the row, about 7.5 pins a
micron. Their kept wires are 200 to 300 um long. At that density each wire
runs between two neighbours at the minimum spacing, and the flow's
extraction gives 68.7 fF for the 282 um of ``client0_req_wmask[23]``, with
a slew of 220 ps at the port itself from the port's own driver. Sign-off
reads 0.59 ns at the buffer, against 0.32 ns. The lines below come from
the slow corner's report of run 023e.

.. code-block:: text

   port_input43550/A    0.320000    0.590647   -0.270647 (VIOLATED)
   port_input43616/A    0.320000    0.577255   -0.257255 (VIOLATED)
   _136897_/B2          0.320000    0.540527   -0.220527 (VIOLATED)

Of the 1,332 climbs, those that pass are 237 um long on average and those
that fail 250 um. A wider spacing would lower the coupling, but the pins
leave no room for it at the edge (023f and 023g). Spreading the client pins
over the whole south row is a change of the floorplan that has not been
tried. The same wires also lead the top's setup list: the worst path runs
from ``client0_req_op[0]`` over its climb into the client's port register.

4 Figures Before and After
==========================

The table compares the figures of the two layouts.

=========================  ======================  ======================
Figure                     Run 022                 Run 023
=========================  ======================  ======================
Slice sign-off             FAIL (setup)            PASS
Slice cells                47,342                  46,581
Slice utilization          66.9% placed            66.2% placed
Slice sign-off setup       -4.9 ps                 +27.1 ps
Slice sign-off hold        +9.2 ps                 +9.2 ps
Slice mutants              27 of 30                26 of 30
Load hit, worst            9 cycles                10 cycles
Top setup, slow corner     -139.3 ps               -52.2 ps
Top setup, typical         +4.3 ps                 +30.2 ps
Top hold, fast             +3.9 ps                 +2.9 ps
Top slew pins, slow        498                     373
Slice minimum period       3.8 ps short            met
=========================  ======================  ======================

5 Mutants of the Whole RTL
==========================

``make mutants`` on 9194ba9 caught 26 of 30 and 14 of 20 of the control
draw, at the control draw's limit. Cases were added for three survivors:
a flood of loads into a deferring slice, a store taken during another
client's release that is charged for a later failed write, and a load miss
beside a store that merges into the buffer, over every miss entry. On
e6e6fe9, before the last of these took every miss entry, the draw caught 27
of 30 and 15 of 20 (one of each by a run that hung). Two survivors read as
equivalent at the ports: the round-robin arbiter's ``after_last[0]``, which
only ever loads a constant 0, and bit 1 of a slice's response stall count on
the path that holds the count at 15, where that bit is already 1 (read from
the RTL, not from the netlist). Still without a case: the fill buffer's
entry 0 written on every accept in slice 3, one more read failed after a
fabric reset, the release engine's ``merge_valid`` held at 1, and entry
17's flag in the write table.

6 Not Run
=========

The top's ``drc`` was left out of run 023k, since with it the run would
not have ended within the session, and nine more of its checks had not
ended at the hand-in, among them ``lvs``, ``levels`` and ``clocks``. Continuous integration passed on a clean clone of 11cddef
in 44 minutes, beside run 023h on the same machine. The slice's own equivalence check gives no answer on this RTL either (the
search for a relation used up its 498 s share, exit 2). Flat timing was not
run. The slew experiments 023f and 023g stopped at global routing.
