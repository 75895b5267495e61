.. =============================================================================
.. 016_rtl_freeze.rst : last RTL changes, frozen outline and whole runs
.. =============================================================================

=====================================================
Run 016: Last RTL Changes, RTL Freeze and Whole Runs
=====================================================

1 Last RTL Changes
==================

Two review findings of the Siargao-L2 Design Review, section 4, called for
the last RTL changes, made in commit 2198d2a. Its review and the routed top
called for two more, in f6af127 and 661775d.

RV-1 showed that a ``rst_gpu_n`` pulse which one client synchronizer
missed reset the crossbar while that client's port stayed open. The
crossbar's own synchronizer is gone. The GPU domain's reset is now a
register that falls only when the second stage of every client
synchronizer is low, and each client holds its handshakes off for one more
cycle. ``make reset-pulse`` forces client 0's first stage and fails on the
earlier RTL (96 of 128 stores read back), and passes on the new one:

.. code-block:: text

    RESET PULSE: pulse caught by every client, reset for 1 edges, 4 edges checked from the pin's fall
    RESET PULSE: pulse caught late by client 0, reset for 1 edges, 5 edges checked from the pin's fall
    RESET PULSE PASS

RV-2 showed that a snoop could answer "write in flight" for a write that a
GPU reset then dropped from the link register. Gating the snoop from the
synchronizer's first stage, as the finding proposed, would not have
covered a write held there by a back-pressured link for many cycles
before the pin fell. The request in the link register and its table
entries now outlive a GPU reset and are sent. The testbench's
``gpu_reset_snoop_match`` case checks that the write reaches the fabric
exactly once in each of its 12 rounds, and fails on the earlier RTL with
17 errors. Both protocol models pass with the new rule (``make model``,
153 s and 259 s).

The review of these changes (Siargao-L2 Design Review, section 5) found
that a pulse across one clock edge gave a one-cycle GPU reset, in which the
top's return stages, out of reset a cycle before the slices, took a
response from before the reset (RV-5). That was already possible on the
earlier RTL. The GPU reset register now stays low for two cycles at least
(commit f6af127), and the testbench's new ``gpu_reset_one_edge`` case,
which fails on the RTL without it, passes.

The last change takes the client's valid off the clock-gate enables of the
two-entry stages (``l2_skid_buffer``). Each entry now loads whenever it
could take a word, and its valid bit says what it holds. The routed top of
f6af127 missed setup by 85.6 ps from ``client0_req_valid`` to the enable of
client 0's port gate, against 54.8 ps on the worst path from the slice
grants to the same enables (section 3).

The GPU reset now acts at the fourth edge after the pin falls, one edge
later than before. The testbench passes all 12 runs, and its throughput
and load-hit figures are unchanged (128 bytes per cycle, load hit 9
cycles).

2 RTL Freeze
============

The RTL is frozen at commit 661775d. Later RTL changes are made as ECO
patches. The frozen outline is listed below, with the slice outline that it
derives from.

.. list-table:: Frozen outlines
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die (um)
     - Core (um)
   * - ``l2_slice``
     - 163.242 x 198.990
     - 161.082 x 196.830
   * - ``siargao_l2``
     - 888.570 x 592.380
     - 884.250 x 588.060

The slice core holds 12,757 um2 of macros, the 6,664 um2 of the first
netlist's cells with scan flops and about 550 um2 of taps and repair at
63% utilization, which is 31,700 um2. Its aspect makes four slices, three
plain channels and the east column 1.5 times as wide as two slice rows and
the spine are high. The top's height is two slice heights, the 190.080 um
spine and two 2.160 um core margins (592.380 um), and its width is 1.5
times that (888.570 um), so the outline is 3:2 with its long side east to
west. Placed, the slice is at 63.9% and routed at 64.9% (runs 003 and
010).

3 Layout of the Last RTL Changes
================================

Each commit's top was taken to GDS at 4 threads for placement and 8 for the
clock tree and routing, in about 10 to 15 minutes. The figures below come
from the flow's own extraction after the repair stage (``eco.tcl``).

.. list-table:: Routed top after each RTL change (flow's extraction)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - a2426b1
     - 2198d2a
     - f6af127
     - 661775d
   * - Synthesized kit cells
     - 97,001
     - 96,969
     - 96,751
     - 97,016
   * - Routed setup WNS before repair (ps)
     - -76.0
     - -132.6
     - -132.5
     - -84.1
   * - Setup WNS after repair (ps)
     - -62.6
     - -40.5
     - -85.6
     - -76.8
   * - Setup TNS after repair (ns)
     - -12.4
     - -6.6
     - -18.1
     - -3.4
   * - Hold WNS after repair, fast corner (ps)
     - +5.6
     - +5.9
     - +7.8
     - +5.3
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The worst path of 2198d2a ran from ``client0_req_valid`` to the clock-gate
enable of client 0's port register. The gate's clock arrives at 385 ps,
185 ps before the mean register arrival that the port budget counts from,
and its setup is 52 ps. The same path missed by 85.6 ps on f6af127, whose
one more reset register moved the placement, while the paths from the
slice grants to those enables missed by 54.8 ps at worst. On 661775d the
enables no longer wait for the valid, and the worst paths are a client
response valid output (-76.8 ps), the response output stages' gate enables
(-62.9 ps) and slice 7's request stage (-59.5 ps). The spread between
these four runs, up to 45 ps of WNS for small RTL changes, comes from the
placement of the port and return stages and is larger than what any one
change gained.

The first run of f6af127 stopped in the repair stage. Its setup repair
kept a buffering step that added 13,867 buffers for TNS (-24.9 ns to
-5.9 ns), the router left 26 violations on the 10,816 nets it had to wire
again after 21 minutes, and extraction refused the shorts. The repair
stage now sizes only (``-skip_buffering``), as the earlier runs had done
in effect, because the tool had taken their buffering steps back, and it
calls the router again while violations remain.

4 Tried: Clock Gates Cloned into Groups
=======================================

Each client port register and slice request stage sits behind two clock
gates of 331 to 340 registers. A script run before the tree cloned every
gate of more than 64 registers (101 gates, 431 clones), each clone taking a
group of neighbouring registers, so that the shallower branches would let
the tree clock the gates later. The tree moved the earliest gate from
210.6 ps to 158.3 ps ahead of the last register, but each gate's enable
now drove five clones, and the result was no better:

.. list-table:: Top of 2198d2a without and with the cloned gates
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Without
     - With
   * - Routed setup WNS before the repair stage (ps)
     - -132.6
     - -112.2
   * - After the repair stage, setup WNS (ps)
     - -40.5
     - -42.2
   * - After the repair stage, setup TNS (ns)
     - -6.6
     - -6.6
   * - Hold buffers of the repair stage
     - 5,171
     - 3,811

The enable of client 0's port gates still misses by 42 ps, so the script
was not kept. The gate's clock must come later, or its enable earlier.

Taking the client's valid off the enables instead is the change of
661775d (section 1).

5 Whole Sign-off Runs
=====================

The slice's whole run (``signoff run signoff/l2_slice.toml -j 4 --record``)
ran on 2198d2a, whose slice RTL and flow are those of c1bb2c0, and gave
SIGNOFF PASS in 3,477 s:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 3204 s
    PASS  mutants      2 of 2 items passed, 3477 s
    SIGNOFF PASS l2_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The top's whole run (``signoff run signoff/siargao_l2.toml -j 4 --record``)
ran alone on the machine on 661775d, from 15:34. Its driver held up to
37 GB, so a 24 GB swap file was added during the run to keep it from being
killed as in run 015. The checks below had reported when it was stopped,
after 1 hour 53 minutes:

.. code-block:: text

    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  placement    4 of 4 items passed, 524 s
    PASS  rtl          6 of 6 items passed, 636 s
    PASS  bench        16 of 16 items passed, 1358 s
    PASS  coverage     3 of 3 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 2078 s
    FAIL  lvs          7 of 8 items passed, 2845 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:lvs: remove the row
    OPEN  mutants      1 of 2 items passed, 3055 s
          fail all: 83.333 % (at least 85), 25 of 30 caught

LVS passes, and its pending row is removed. The run was stopped because
of its DRC. The command checks a fifth of the die's 10 um windows, 1,068
windows for the top, each in a KLayout job of about 1.4 minutes. In 56
minutes with three or four jobs at a time it had finished 208, so the
whole DRC would have taken about five and a half hours at four jobs, and
the other checks waited behind it. No whole run of the top is therefore
recorded. At 12 jobs the DRC alone would take about two hours.

The checks that the whole run had not reached were then run on the same
layout with ``--only`` and their own output folder, from 17:27, at eight
jobs. By the time the work was landed, at 18:45, two had reported, and its
timing sessions, which run one after another, had not finished:

.. code-block:: text

    FAIL  grid         9 of 10 items passed, 2674 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:grid: remove the row
    FAIL  macros       7 of 8 items passed, 3171 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:macros: remove the row

The grid and the macros pass, and their pending rows are removed. Read
before its check, the ``func`` setup report of that run at the slow
corner shows -87.0 ps, against -76.8 ps by the flow's extraction, and its
slew report lists 306 pins over the limit, the worst a repair buffer's
input at 548 ps against 320 ps. Routing, power, drop, crossings, levels
and the timing checks were not judged on 661775d.

The five mutant survivors were studied in copies of the testbench. The
flag of write-table entry 14 (l2_owt.v:317) and the return merge
arbiter's pointer bit 0 (l2_rr_arbiter.v:54) change no output: in the
mutated netlist a later assignment restores the flag, and the bit is 0
from reset on. The bank use of slice 4 (l2_slice.v:778) adds only bank
reads that no output uses, and slice 2's clock-gate test pin
(l2_clock_gate.v:12) keeps that slice's clock running while it is idle
and then held in reset. The slice 4 idle clamp (l2_clamp_or.v:11) could
let a power-down pass with work inside slice 4. Two directed power-down
cases written against it passed on the mutant too and were not kept. The
prover did not finish on the whole design, so none of them is set aside
by the command.

6 Flat Timing and Own Checks
============================

``make flat-timing`` timed the top of 661775d with every slice's netlist
and parasitics in place, from the sign-off outputs of both levels, one
session for each mode and corner:

==========  ======  ==============  ==============  =============
Mode        Corner  Setup WNS (ps)  Setup TNS (ns)  Hold WNS (ps)
==========  ======  ==============  ==============  =============
func        slow    -139.3          -6.45           +19.2
func        fast    +56.5           0               +4.6
slices_off  slow    -90.9           -1.53           +19.2
slices_off  fast    +74.7           0               +4.6
scan_shift  slow    +110.0          0               +19.2
scan_shift  fast    +373.1          0               +4.6
==========  ======  ==============  ==============  =============

Hold is now met in every mode, where run 015 missed it by 7.3 ps inside
the top. The worst setup paths across a slice boundary run from the
slices' request buffer ready into the top's request stage gate enables
(-57.2 ps for slice 7) and from slice 0's memory queue into the memory
merge (-48.3 ps).

The project's clock report on the final top gives 566.6 ps mean insertion
at the GPU-clock registers with 54.1 ps of skew (646.9 ps and 106.6 ps in
run 015), the slice clock pins at 394.6 ps and the fabric clock at
280.2 ps with 10.1 ps of skew. On a clean checkout of 02e2953, ``make
ci-flow`` passed in 28 minutes: testbench, early checks, both levels
through routing and the repair stages, the reset check, the reset pulse,
the routed checks, the scan flush of 70 chains and 115,580 flops, the
power sequence on the final netlists and both equivalence proofs.
