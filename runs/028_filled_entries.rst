.. =============================================================================
.. 028_filled_entries.rst : filled entries, per-client entries, top layout
.. =============================================================================

=================================================================
Run 028: Filled Entries for Loads Without Room, and a New Layout
=================================================================

1 Changes
=========

The client ports no longer keep their unanswered loads. They held a store
in the port while a load of its client to its sector was unread in the
slice, and cost the mixed rates (85.31 bytes per cycle for four clients
alternating loads and full stores, 0.222 requests per cycle for one
client alternating a load and a store of one sector, against 128 and 1.0),
and they still let a client's own release wait for another client that
held its responses, and a store reach the slice behind a load that shared
its ``req_id``.

In the slice a load needs no response room. One that hits without room
takes a miss entry filled at once, so its data stays in the bank, and a
store of the same client to that sector goes to the write-combining buffer
alone, writes a dirty sector out first, and marks the entry to drop the
sector after its replay. A later load of the same client freezes the
entry. Each client without an entry keeps one free, and a client with a
line in a set leaves that set's last way to the others; S0 decides whether
a load may take an entry and S2 sends a load that may not back to the defer
queue, which offers the oldest load of a client that may take an entry, and
first the load that a waiting store names. Two reviews shaped the rules
(design review, section 10).

Both levels were built again on 8 threads for layout. The slice's upper
two write-combining register files moved to the ends of the middle region,
and the top took the port-buffer, channel and M7 pair changes below.

2 Builds and Runs
=================

The runs below were made in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 028a
     - slice
     - The first version of the RTL (2e39540), 52,144 synthesized cells:
       global routing did not close (200% at the tightest spot, beside the
       two upper register files in the middle of the slice, 6,157 tracks
       over at the end).
   * - 028b
     - slice
     - The reviewed RTL (b7040a5), 52,438 cells, on the same floorplan:
       global routing did not close (145% at the same spot). The same
       netlist with the upper two register files at the ends of the middle
       region routed globally (49.6% of the tracks, 855,000 um).
   * - 028c
     - slice
     - The RTL with S2 sending loads back and a 14-entry defer queue
       (477c1ff), 53,634 cells, with the files apart: global routing did
       not close (1,942 tracks over, 898,000 um). A lower placement
       density had no effect (the placer's floor is 0.63), 100 routing
       iterations left 1,084 tracks over, the mask file moved to the upper
       row left 1,914, and lower layer adjustments did not close it either.
       With a 12-entry queue the same RTL routed globally (833,600 um).
   * - 028e
     - slice
     - 5bbab22, 53,305 cells: GDS and views, no router violation, setup
       +5.6 ps and hold +11.0 ps by the flow's extraction after the repair
       stage, 69.5% placed and 71% at the end.
   * - 028f
     - top
     - 8e69df2 with the committed top flow: GDS, no router violation,
       -27.7 ps (client response outputs) and +6.1 ps by the flow's
       extraction, against -58.8 ps for the top of run 027d.
   * - 028g
     - top
     - e671d0a, with the port buffers above their pins, the channels closed
       below M7 to the global router and the M7 pairs: GDS, no router
       violation, -16.8 ps (a client output stage's clock gate) and +6.1 ps
       by the flow's extraction. 97,806 synthesized cells (107,424 in run
       027d).
   * - 028h
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 028e
       (8e69df2), stopped: the bench's compile did not end within 60
       minutes (below).
   * - 028i
     - top
     - Whole sign-off run with ``--record`` on the top of run 028g
       (e671d0a), stopped for the same cause.
   * - 028j
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 028e and
       the testbench of 8a74c40.
   * - 028k
     - top
     - Whole sign-off run with ``--record`` on the top of run 028g, the
       slice GDS of run 028e and the testbench of 8a74c40.
   * - 028m
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 028e and
       the bench of 72f77c3, with the pending rows of the slew pin and the
       mutants, in a folder of its own while run 028k read run 028j's.
   * - 028l
     - slice
     - The ECO stage of run 028e again with a slew and load repair at 5%
       margins (6d8a872 with ``ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5``), then
       the final stage, GDS and views, and sign-off's ``parasitics``,
       ``electrical``, ``slack`` and ``corners`` checks only.
   * - 028n
     - top
     - Whole sign-off run with ``--record`` on the top of run 028g, the
       slice GDS of run 028e and the bench of 5bd8e61, reading run 028m
       for the slice: run 028k again, which a restart of the machine had
       stopped.
   * - 028o
     - slice
     - Sign-off's ``mutants`` check alone on the slice of run 028e and the
       bench of 756793f, with ``-j 2`` beside run 028n.
   * - 028p
     - slice
     - Whole sign-off run with ``--record`` on the slice of run 028e and
       the bench of 756793f (49b5c0a), with ``-j 4`` beside run 028n.

The top's layout changes came from reading the top of run 027d. About 786
of the 1,332 client input buffers had been legalized at the top of the port
bands, above the clamps and port registers, and the router led many climbs
sideways on M6 to reach them and about 190 down the plain channels on M3
and M5, which have up to three times M7's resistance. The worst static
drop points of ``VDD_GFX`` and ``VSS`` were the slices' centre lines, where
the drop analysis draws each slice M6 pin's current, 2.7 to 3.3 um from the
nearest M7 strap. The table below gives the flow's extraction at the slow
corner and the drop by the router's analysis with sign-off's bump sources
and each slice at 166.4 mW on the old RTL's top, which read 3.55% and 3.28%
where sign-off read 3.55% and 3.27%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top of the old RTL
     - Climb inputs over 273 ps
     - ``VDD_GFX``
     - ``VSS``
   * - run 027d
     - about 325
     - 3.55%
     - 3.28%
   * - buffers above the pins, M7 pairs
     - about 95 (routed, before repair)
     - 2.48%
     - 2.57%
   * - and the channels closed, ready inputs direct
     - about 148 (final)
     - 2.48%
     - 2.57%

The drop gain follows the analysis, which draws each pin's current at the
pin's middle; the slice's own grid carries it along the pin within its own
0.4% share.

The sign-off bench of runs 028h and 028i compiled for over an hour where
it had taken about five minutes. The pinned cases had declared a class and
class-typed variables in the bench module and forked a wait inside a task,
and each of these keeps the simulator's compiler from flattening the bench
module into the model's root. The module's one large initial process, about
550,000 lines of C++, was then compiled as fast code with optimization
instead of as slow code without. The bench of 8a74c40 declares them in its
package, calls an automatic function from the always block, and lets the
client driver enter a store as the owner's when it accepts it. Its model is
flattened again, with the large process in a file of its own compiled
without optimization.

The first start of run 028j stopped with its ``power`` and ``ir`` checks in
error when the build disk filled (``No space left on device``), and the
run was started again after earlier build folders were removed.

Run 028j fails one pin on slew. The pin is the input of a clock inverter
used as a data buffer (``_061425_/A``), on a net of about 155 um from a
BUFx5 repair buffer. The flow's extraction reads 330.1 ps there after the
routed stages, so the flow saw the violation, but its ECO stage repaired
setup and hold only. A slew and load repair with 5% margins ahead of the
setup repair found 2 pins, resized one cell and added one buffer, which
leaves 111.8 ps on the pin (run 028l). The margin comes from comparing the
two extractions over nets above 5 fF: sign-off reads a median of 0.94
times the flow's wire capacitance and 1.02 times at the 99th percentile.
The repair changes the slice's timing views by up to 1.9 ps, and the top
of run 028g was laid out on the views without it, so the margins are
committed empty and the repair waits for the next layout of both levels.

.. code-block:: text

   run 028j   fail slew/func/SS: 1 pins over; worst _061425_/A 0.3216 ns (at most 0.32)
   run 028l   PASS  electrical   13 of 13 items passed, 500 s
              PASS  slack        36 of 36 items passed, 502 s
              figures: period_ns=0.7407 setup_slack_ns=0.00988 hold_slack_ns=0.010828

The slice's mutant draw of run 028j left eight of its 30 mutants alive,
four of them in logic new with the filled entries. The bench of 72f77c3
adds a check, in every test, that no sector is read from the fabric while
its read is outstanding, and three directed cases in ``+test=ordering``: a
replay of a filled entry beside another client's store, a second line of a
client's set while its first miss is held, and stores that meet the drain
walker's read one stage ahead. The table gives what each caught, on
hand-made copies of the RTL with the mutant applied, at 8 and 4 slices.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Mutant (run 028j)
     - Caught by
     - Result
   * - Miss table's own-client match, client compare stuck at 1
     - replay beside a store
     - the load misses, sector read twice
   * - Bit 3 of the replay address into S0's set select stuck at 0
     - replay beside a store
     - stale data, sector read twice
   * - Bit 0 of the defer match's entry index inverted
     - read check
     - second read of a sector, in 7 of the 12 runs
   * - Bit 1 of the defer hold count stuck at 0
     - second line of a set
     - read of the second line while the first is held
   * - Bit 2 of the forwarded owners stuck at 0
     - stores beside the walk
     - release answered without ``rsp_error``
   * - S0's tag lookup enable stuck at 1
     - none
     - extra tag reads only, equivalent at the ports (by reading)
   * - Drain trigger's priority over a deferred load removed
     - none
     - needs the trigger in one or two given cycles

Run 028m caught 25 of the 30. Sign-off mutates one entry of a loop, where
the hand-made copies had changed every entry, and two of the five stayed
alive in sign-off: the own-client match of miss entry 5 (its netlist reads
``client[5]`` into bit 5 of ``own_match``) and the defer match of entry 6,
which the cases did not reach. Miss entries are taken lowest free first,
and a client that holds none keeps one free for itself, so one client can
hold entries 0 to 4 while the others still get 5 to 7. The bench of 756793f
has client 0 hold five misses ahead of the replay case, whose filled entry
is then entry 5, and adds a case in which client 3's miss on a sector sits
in entry 6 beside another sector in entry 7 while client 2's load of the
same sector waits in the defer queue. In the simulator on sign-off's
mutated netlist of run 028m both mutants fail the bench, mutants 2, 21 and
26 still do, and the netlist without a mutant passes. Sign-off's own
``mutants`` check on that bench (run 028o) catches 27 of the 30 and 14 of
the 20 control mutants, and failed only on the pending row, which was then
taken out.

.. code-block:: text

   run 028o   FAIL  mutants      2 of 3 items passed, 2045 s
                    fail pending/all: nothing fails under the pending row l2_slice:mutants:all: remove the row

The slice's whole run 028p on that bench ended with the slew pin of run
028j alone open.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 3459 s
   PASS  drc          3 of 3 items passed, 6164 s
   PASS  mutants      2 of 2 items passed, 6764 s
   SIGNOFF OPEN l2_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN l2_slice (not signed off): 26 passed; open: mutants, electrical

The copy with the defer match's index inverted starts its address memory
at zero, since the simulator's unknown initial value failed it at once in
four states where sign-off simulates in two.

3 Results
=========

The slice's whole run 028j ended as below.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 344 s
         fail slew/func/SS: 1 pins over; worst _061425_/A 0.3216 ns (at most 0.32)
         fail slew/scan_shift/SS: 1 pins over; worst _061425_/A 0.3216 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 348 s
   PASS  bench        15 of 15 items passed, 2125 s
   PASS  power        3 of 3 items passed, 3481 s
   PASS  drc          3 of 3 items passed, 3521 s
   PASS  ir           2 of 2 items passed, 3783 s
   FAIL  mutants      1 of 2 items passed, 4182 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   figures: ... power_mw=166.56 setup_slack_ns=0.009882 hold_slack_ns=0.010828 ir_drop_pct=0.392 port_skew_ns=0.0077 ...
   SIGNOFF FAIL l2_slice (not signed off): 26 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's worst setup slack is +9.9 ps at the slow corner and its worst
hold slack +10.8 ps at the fast corner, against +5.6 ps and +11.0 ps by the
flow's extraction.

The top's whole run 028k was stopped by a restart of the machine before
its ``drc``, ``ir``, ``lvs``, ``routing``, ``clocks``, ``sdc`` and
``levels`` checks had ended. Run 028n ran it again on the same layout and
gave the same figures for every check that both ended. It ran for 4 hours
55 minutes on eight cores, beside runs 028o and 028p, and ended as below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1382 s
   PASS  gatesim      24 of 24 items passed, 4082 s
   OPEN  electrical   10 of 19 items passed, 4286 s
         fail slew/func/SS: 223 pins over; worst port_input41883/A 0.5554 ns (at most 0.32)
   OPEN  slack        47 of 51 items passed, 4307 s
         fail setup/func/SS: -0.037106 ns (at least 0), client3_req_op[0] to u_xbar_req.g_client[3].release_charged[1]$_DFFE_PP_/D; 20 of 76020 endpoints miss, by 0.2585 ns in all
         fail output_setup/func/SS: -0.001197 ns (at least 0), g_client_reset[3].u_port_reset.u_sync.stage1$_DFF_P_/QN to client3_req_ready
   PASS  mutants      2 of 2 items passed, 6262 s
   PASS  clocks       24 of 24 items passed, 13122 s
   PASS  sdc          30 of 30 items passed, 13141 s
   OPEN  ir           1 of 3 items passed, 14188 s
         fail drop/VDD_GFX: 2.4865 % (at most 2), 15.7 mV at g_slice[6].u_slice (433.701, 101.007)
         fail drop/VSS: 2.5687 % (at most 2), 16.2 mV at g_slice[5].u_slice (258.741, 102.357)
   PASS  drc          3 of 3 items passed, 14336 s
   PASS  lvs          7 of 7 items passed, 14846 s
   PASS  routing      6 of 6 items passed, 17730 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail l2_slice: build/signoff/l2_slice/report.json says OPEN [open: listed at the block's level]
   figures: ... power_mw=1453.2 period_ns=0.7407 setup_slack_ns=-0.037106 hold_slack_ns=0.005789 ...
   SIGNOFF OPEN siargao_l2 (not signed off): 26 passed; open: ir, slack, electrical, levels; not applicable: frozen, antenna, faults, record

``VDD_SOC`` drops 1.50% (9.5 mV), within the limit. The drop of
``VDD_GFX`` and ``VSS`` matches the router's analysis of run 028g (2.48%
and 2.57%), and its worst points still lie on the slices' centre lines.

A probe ran OpenROAD's rule check alone on one box of the spine (x 203 to
210 um, y 230 to 290 um), reading the final DEF and the kit's LEF files,
and the router's own rule check on the same files. OpenROAD's marked 26
violations (38 on the box widened to x 200 to 220 um), most of them
end-of-line spacing and keep-out along two lines of wire ends at x 205.5
and 209.5 um, and the router's marked none. Sign-off's ``routing`` check
of the whole top passes. The markers were not followed further.

The table sets the top's figures against the earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Run 023k
     - Run 027f
     - Run 028n
   * - Top setup, ``func``, slow corner
     - -52.2 ps, 63 endpoints
     - -60.2 ps, 130 endpoints
     - -37.1 ps, 20 endpoints
   * - Slew pins over, slow corner
     - not in the record
     - 322
     - 223
   * - Top hold, fast corner
     - met
     - met
     - +5.8 ps
   * - Drop, ``VDD_GFX``, ``VSS``, ``VDD_SOC``
     - 3.50%, 3.26%, 2.23%
     - 3.55%, 3.27%, 2.31%
     - 2.49%, 2.57%, 1.50%

``make mutants`` on 8a74c40 caught 26 of 30 mutants and 15 of 20 of the
control draw, with 99.1% of lines and 98.7% of branches covered. The two
new survivors are in the defer queue (its slot compare with a constant bit
inverted, and ``defer_armed`` held at 0).

The tests of the change pass at 8 and 4 slices on 8a74c40 in the simulator
(``make pinned``, ``make held-own-release``, ``make held-shared-id`` and
``make mixed-rate``), and ``make pinned-open`` fails as before, on another
client's release that waits beyond 3,000 cycles in its two cases.

4 Not Done and Open
===================

- Run 028n read run 028m for the slice, whose verdict is open, so its
  ``levels`` check is open. Run 028p, on the same slice GDS, is open on the
  slew pin alone, so the top's ``levels`` check stays open until the
  slice passes.
- The slew repair of run 028l is not in this layout. Taking it means a new
  slice GDS and views, the top laid out again on them, and both whole runs
  again.
- The top's setup, output budget, slew and drop stay open (run 028n).
- ``make held-fill-store`` and ``make pinned-open`` fail and stay out of
  continuous integration (design review RV-42).
- ``.ci/run`` ran on a clean clone of 66cb8e6 with an empty home folder
  and passed in about 61 minutes; its ``make mutants`` caught 26 of 30
  and 15 of 20 control, with 99.1% of lines and 98.7% of branches
  covered. It was not run on the later commits, which change documents
  only.
