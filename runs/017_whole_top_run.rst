.. =============================================================================
.. 017_whole_top_run.rst : whole runs of both levels, and the slice grid's
..                         M4 plates
.. =============================================================================

============================================================
Run 017: Whole Runs of Both Levels and the Slice Grid's Vias
============================================================

1 Whole Runs on the Frozen RTL
==============================

Both whole runs ran on commit 9105cdc, whose RTL and layout scripts are
those of the freeze at 661775d, on the layouts of run 016f. The machine has
15 cores and 47 GB; a 24 GB swap file was added before the top's run, as in
run 016.

The slice's GDS had been written again since run 016e, so its whole run was
repeated first (``signoff run signoff/l2_slice.toml -j 12 --record``, run
017a). It gave SIGNOFF PASS in 1,251 s, with the figures of run 016e
(setup +8.9 ps, hold +9.3 ps, 154.05 mW, 0.342% static drop).

The top's whole run (``signoff run signoff/siargao_l2.toml -j 12
--record``, run 017b) started at 19:56 and ran alone until 21:45, then
beside the slice builds and runs of sections 2 and 3. The checks below
had reported when it was stopped at the landing, after 5 hours 20
minutes. Its port audits, one timing session for each mode run one after
another (``func`` from 21:59, ``scan_shift`` from 23:00, ``slices_off``
from 00:00), each ended at the command's 60-minute time-out: the ``func``
audit had walked all 3,244 ports once and 927 of them a second time, about
49 a minute. ``sdc``, ``exceptions`` and ``constrained`` then reported
ERROR and ``clocks`` OPEN, each for that time-out. Routing, the drop,
levels and the record had not reported, so no whole run of the top is
recorded. The top's configuration now sets ``patience = 3``, three hours
for each audit (commit cc21225).

.. code-block:: text

    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  design       14 of 14 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  rtl          6 of 6 items passed, 455 s
    PASS  gatesim      24 of 24 items passed, 924 s
    OPEN  mutants      1 of 2 items passed, 1208 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  placement    4 of 4 items passed, 1868 s
    PASS  grid         9 of 9 items passed, 3360 s
    PASS  lvs          7 of 7 items passed, 4762 s
    OPEN  crossings    10 of 11 items passed, 5564 s
          fail synchroniser/rst_fabric_n: rst_gpu_n: matches no crossing
          that an earlier entry has not taken
    PASS  macros       7 of 7 items passed, 5943 s
    OPEN  drc          3 of 4 items passed, 5962 s
          fail rule/M4.W.3: 1832 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ...
    FAIL  power        4 of 5 items passed, 6229 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:power: remove the row
    OPEN  electrical   9 of 19 items passed, 7396 s
          fail slew/func/SS: 305 pins over; worst rebuffer47311/A 0.5483 ns
          (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad
          between: client0_rsp_valid, client1_rsp_valid,
          client2_rsp_valid, client3_rsp_valid
    FAIL  parasitics   3 of 4 items passed, 7400 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:parasitics: remove the row
    FAIL  corners      14 of 15 items passed, 7406 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:corners: remove the row
    OPEN  slack        47 of 51 items passed, 7408 s
          fail setup/func/SS: -0.087049 ns (at least 0),
          client1_rsp_ready to
          u_xbar_rsp.g_client[1].u_output.u_spare_gate.u_cell/ENA;
          95 of 75313 endpoints miss, by 1.787 ns in all
          fail output_setup/func/SS: -0.052027 ns (at least 0),
          g_client_reset[2].u_port_reset.u_sync.stage1$_DFF_P_/QN to
          client2_rsp_valid; 1 of 1430 endpoints miss

The DRC of the top took 92 minutes at 12 jobs for its 1,068 sampled
windows. Every check that has a pending row consults the list when it
ends, so the rows written for checks that run 016 had not judged (power,
parasitics, corners) failed the run as soon as those checks passed; they
are removed. The worst timing of each mode and corner, from the command's
own reports:

==========  ======  ==============  =============
Mode        Corner  Setup WNS (ps)  Hold WNS (ps)
==========  ======  ==============  =============
func        slow    -87.0           +19.2
func        typ.    +29.6           +15.0
func        fast    +92.0           +4.6
slices_off  slow    -87.0           +19.2
slices_off  typ.    +29.6           +15.0
slices_off  fast    +92.0           +4.6
scan_shift  slow    +110.3          +19.2
scan_shift  typ.    +284.8          +15.0
scan_shift  fast    +373.2          +4.6
==========  ======  ==============  =============

2 Findings of the Top's Run
===========================

Crossings
---------

The entry that gives the reset pins into the first stage of a
synchronizer named both pins. Since run 016 the GPU reset reaches only the
client synchronizers' first stages, which the entry before it takes, so
its ``rst_gpu_n`` item matched nothing. The entry now names
``rst_fabric_n`` alone, whose path into the link's own synchronizer it
covers. A run of the check alone on the top of section 3 (run 017g)
passed 11 of 12 items; the twelfth is the pending row of the check,
which is removed.

DRC
---

All 1,832 markers are of one rule, M4.W.3, which bars an M4 shape whose
height is an even multiple of the layer's 24 nm width. Each is the M4
plate of a via that joins a 0.216 um M5 strap of a tag or register-file
macro grid to a supply bar of the macro: pdngen sized that via to the
whole crossing, 0.216 x 0.096 um, four widths tall. Each slice holds 1,724
of them. Nine of the 68 windows of the slice's own run 017a held such
plates, and none had a marker. There the command takes the SRAMs as their
LEF pins, and the deck measures the vertical edges of M4 shapes narrower
than 481 nm: a plate that merges with its 0.096 um bar, whose ends are
14 um apart, leaves no such edge, which would explain the difference. In
the top, the SRAMs inside the slice's GDS are empty cells, so the plates
stand alone.

With two of the kit's own M4-M5 cuts at each crossing, pdngen leaves a
plate 0.104 x 0.024 um, as on the banks' 0.120 um straps. Tried on the
slice alone:

.. list-table:: Slice grid variants (sign-off runs, run 017d with --only)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 017a (plates)
     - Run 017c (two cuts)
     - Run 017d (two cuts, 0.675 um)
   * - M5 strap pitch over tags and files (um)
     - 1.35
     - 1.35
     - 0.675
   * - Static drop, VDD (%, at most 0.4)
     - 0.342
     - 0.491
     - 0.316
   * - Setup WNS, slow corner (ps)
     - +8.9
     - +15.7
     - +16.5
   * - Pins over the slew limit
     - 0
     - 24
     - 0
   * - DRC (the slice's own windows)
     - pass
     - pass
     - pass, also with --seed 7

The two cuts alone raised the drop at a tag to 0.49% (run 017c), so the
straps over the tags and files now stand at 0.675 um, which gave 0.316%.
With ``--seed 7`` nine of the 68 windows held these straps and the deck
passed. No M4 shape in the new slice GDS is an even multiple of 24 nm
tall, by a KLayout count over every cell.

Slew and port buffers
---------------------

Of the 305 pins over the slew limit at the slow corner, 220 are buffer
inputs (``rebuffer*``, ``load_slew*``, added by the repairs before
routing) and 43 the test-enable pins of clock gates. The flow holds
``scan_en`` at 0 by case analysis, and the repair of design
rules leaves the nets of ports under case analysis alone, so the
scan-enable tree's slews were never repaired. The buffer inputs have not
been traced yet. The four ``client*_rsp_valid`` outputs are driven
straight from a NOR2 cell: the routed database of run 016f shows no port
buffer on them.

Slack
-----

The worst setup path (-87.0 ps) runs from ``client1_rsp_ready`` to the
clock-gate enable of that client's response output stage; the flow's own
extraction gave -76.8 ps. The output budget of ``client2_rsp_valid`` is
missed by 52.0 ps from the first stage of that client's reset
synchronizer, which closes the port (run 016, RV-1).

Top IR drop
-----------

Read before its check reported, the top run's analysis of ``VDD_GFX`` on
the layout of run 016f (``ir/VDD_GFX.log``) gives a worst static drop of
28.2 mV, 4.02%, against the specification's 2.0%, with each slice drawing
the 154.1 mW of its own run (1.23 W in all) from the bump sources. The
eight slice instances read 0.672 V (the outer columns) and 0.681 V (the
inner ones). Where the drop lies has not been studied; ``VDD_SOC`` had
not run when the run was stopped.

3 The Slice Grid Fix in Both Levels
===================================

The grid change is commit 12fa020, and the crossing entry a89f018. The
slice was built again with the two-cut vias at the 0.675 um pitch, and
its whole run (``-j 6 --record``, run 017e) gave SIGNOFF PASS: setup
+16.5 ps, hold +9.8 ps, 154.3 mW and 0.316% static drop, and its DRC
passed on the 68 windows of the default draw, nine of which hold these straps.

The top was then built again on the new slice's views (run 017f). Its
synthesis reads the slice's slow view, so the top's netlist changed too:

- 96,683 synthesized kit cells, against 97,016;
- routed setup WNS before the repair stage -151.7 ps, and hold -22.5 ps;
- after the repair stage, setup -74.6 ps, TNS -52.5 ns, and hold -1.6 ps,
  against -76.8 ps, -3.4 ns and +5.3 ps on 661775d (run 016f);
- no router violation, and 23,122 tracks over the derated capacity at
  global routing.

The top built on the two-cut slice at the 1.35 um pitch (run 017c) had
reached -34.4 ps and -0.5 ns after its repair stage. The worst paths of
run 017f are the enables of client 0's port gates (-74.6 ps) and the merge
and slice request stages' data registers (-66 to -69 ps). As in run 016,
the top's result moves by tens of picoseconds whenever its netlist
changes, here through the slice's slow view that synthesis reads. The
setup repair after routing only sizes cells. The top of run 017f has not
been judged by the command.

On a clean clone of 9105cdc with the changes of 12fa020 applied, ``make
ci-flow`` passed in 20 minutes with an empty home: testbench, early checks,
both levels through routing and the repair stages, the reset checks, the
routed checks, the scan flush of 70 chains and 115,580 flops, the power
sequence and both equivalence proofs. Its final slack was that of the
builds above at both levels (slice +9.7 ps setup and +10.1 ps hold, top
-74.6 ps and -1.6 ps, by the flow's extraction).

4 Next
======

- The top's setup: its result varies by tens of picoseconds between
  netlists, so a fix has to remove the cause on the worst paths (the port
  gate enables, the response valid outputs behind the reset synchronizer's
  first stage) rather than rely on a draw.
- Slew: the scan-enable tree needs its design-rule repair with the port
  held free, and the buffers on long wires a repair on the routed wires.
- Port buffers on the four response valid outputs, which the repair
  removed or never placed.
- The top's ``VDD_GFX`` grid: 4.02% against 2.0%.
- A whole run of the top: its DRC takes about 1.5 hours at 12 jobs and
  each of the three port audits close to two, run one after another, so
  the run takes about seven hours and has to start at the beginning of a
  session, after the slice's whole run.
