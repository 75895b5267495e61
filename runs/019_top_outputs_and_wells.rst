.. =============================================================================
.. 019_top_outputs_and_wells.rst : output buffers, repair, fill and wells
.. =============================================================================

================================================================
Run 019: Output Buffers, Repair After Placement and Tapped Wells
================================================================

1 Changes
=========

Run 019 is the top of run 018b with four changes, commits 77e48f8 and
433eef2, built from placement on the same synthesized netlist and
floorplan (run 019a). A clean clone of 0f27c7a, which holds these changes,
rebuilt both levels in ``make ci-flow`` in 21 minutes with an empty home,
with the same final slack.

- Each client response output gets one buffer beside its register, which
  drives the wire over the south slice row; repair sizes it. Before, the
  wire was driven by the register's inverter, or by the NOR2 of the valid
  outputs, which the sign-off check of port buffers failed.
- Design rules are repaired once more at the end of placement, with the
  nets of ports under case analysis included. It found 1,346 slew
  violations and 1,439 long wires, and added 4,766 buffers in 3,730 nets.
- The repair stage repairs hold once more after its setup sizing, which
  had left one scan input 2.5 ps short in run 018c.
- Fill stays wherever it joins a cell to a tap. Each row is split at its
  taps; between two taps with no logic all fill goes, and between two taps
  with logic only the longer fill stretch beside the logic goes, so that
  the logic stays joined to the tap on its other side. 510,460 of 842,734
  fill cells go, against 751,426 in run 018b, and the database read by the
  sign-off command is 317 MB.

The flow's figures after the repair stage:

.. list-table:: The top before and after the changes (flow's extraction)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 018b
     - Run 019
   * - Setup WNS / TNS
     - -74.2 ps / -51.6 ns
     - -62.2 ps / -1.1 ns
   * - Hold WNS
     - -1.6 ps
     - +6.2 ps
   * - Hold buffers of the repair stage
     - 12,303
     - 7,391
   * - Pins over the slew limit
     - 452
     - 264
   * - Router violations
     - 0
     - 0
   * - Overflow at global routing (tracks)
     - 24,162
     - 24,965

The repair after placement did not reach ``scan_mode``: that port's net
still joins eight slices and nine cells with no buffer, at 4.1 ns of slew
in the flow's report. Why the repair passes it over has not been found.

2 Whole Run
===========

``signoff run signoff/siargao_l2.toml -j 11 --record`` ran on the layout
above from 04:42 (run 019b), on commit 8271f28. The routing row of that
commit's pending list was removed (910bd92) once run 018c had passed that
check, while run 019b went on. The command had read the list at its start,
so the row still failed the check, and the run ended in SIGNOFF FAIL on
that row alone. The run's timing sessions and
port audits again ran side by side, three at a time.

.. code-block:: text

    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  grid         9 of 9 items passed, 390 s
    PASS  rtl          6 of 6 items passed, 412 s
    PASS  crossings    11 of 11 items passed, 673 s
    PASS  macros       7 of 7 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 742 s
    OPEN  mutants      1 of 2 items passed, 822 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  placement    4 of 4 items passed, 1129 s
    PASS  power        4 of 4 items passed, 1698 s
    OPEN  electrical   10 of 19 items passed, 1741 s
          fail slew/func/SS: 383 pins over; worst
          g_slice[3].u_slice/scan_mode 4.073 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 1741 s
    OPEN  slack        49 of 51 items passed, 1747 s
          fail setup/func/SS: -0.058933 ns (at least 0),
          g_slice[0].u_slice/mem_type[1] to
          g_mem_merge[0].u_merge.out_data[329]$_DFF_P_/D; 100 of 75313
          endpoints miss, by 2.054 ns in all
          fail setup/slices_off/SS: -0.058449 ns, client0_req_valid to
          u_xbar_req.g_client[0].release_charged[1]$_DFFE_PP_/D; 67 of
          67355 endpoints miss, by 1.362 ns in all
    PASS  corners      14 of 14 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 5200 s
    PASS  exceptions   3 of 3 items passed, 6165 s
    PASS  clocks       24 of 24 items passed, 6166 s
    PASS  constrained  26 of 26 items passed, 6166 s
    PASS  sdc          30 of 30 items passed, 6169 s
    OPEN  ir           1 of 3 items passed, 6713 s
          fail drop/VDD_GFX: 4.0301 % (at most 2), 28.2 mV at g_slice[2]
          fail drop/VSS: 4.2037 % (at most 2), 29.4 mV at g_slice[5]
    PASS  lvs          7 of 7 items passed, 7391 s
    FAIL  routing      6 of 7 items passed, 8886 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:routing: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL siargao_l2 (not signed off): 25 passed; failed: routing;
    open: mutants, ir, slack, electrical

The run took 2 hours 28 minutes. Its figures are recorded in
``runs/signoff.csv``: hold +2.7 ps, 1,335.3 mW, 222,411 timed endpoints.
Against run 018c, the fixes closed hold (met in every mode and corner),
the output budgets of the response valid outputs, the port buffers and
the n-wells, and setup went from -113.6 ps on 1,145 endpoints to -58.9 ps
on 100. The worst setup path now leaves slice 0's ``mem_type[1]`` output
442 ps after the slice's clock pin, by the slice's slow view, and crosses
its isolation clamp and the memory merge logic to the merge register.
Slew is down from 464 to 383 pins at the slow corner, and the slices'
``scan_mode`` pins are still the worst.

3 Next
======

- Setup: the slice outputs into the memory merge and the client request
  valid inputs into the release bookkeeping, both about 59 ps short.
- Slew: a buffer tree for ``scan_mode`` and ``scan_en``, which the repair
  after placement did not build.
- The top grid: M8 and M9 carry about half of the drop and M7 with the
  slices' M6 pins the other half, on both ``VDD_GFX`` and ``VSS``.
- Mutants: 25 of 30 against 26. Four of the five survivors change no
  port, and the fifth, the slice 4 idle clamp, moves ``pm_off_ack`` by a
  few cycles.
