.. =============================================================================
.. 020_top_grid_trees_clamps.rst : grid, scan port trees and clamp placement
.. =============================================================================

================================================================
Run 020: Top Grid, Scan Port Trees, Clamp Placement and RV-6 Fix
================================================================

1 Changes
=========

Both levels were built again from a clean build folder. The slice came out
of synthesis and layout with the same figures as run 018a (43,055 cells,
+9.7 ps setup and +10.1 ps hold by the flow's extraction). The top was
built three times, each from the RTL with the fix of RV-6 (cbfba37), which
adds no register and gives 96,756 synthesized cells.

- Grid (bca06cf). The drop of runs 018c and 019b lay about half in M8 and
  M9 and half in M7 and the slices' M6 pins. M9 straps are 3.2 um wide
  (1.6 um before), three under each 16 um bump, and M8 over every slice
  has straps at 5.4 um a net (10.8 um before). M7 over the north row has
  straps at 5.4 um too. A first try with M7 at 5.4 um over the south row
  as well stopped at global routing: the client pins on the south edge and
  their M7 wires crowded the edge to 309% of capacity near x = 352 um, so
  the south row keeps 10.8 um. Five straps of 2.2 um under each bump were
  tried first; the grid generator left out the two at 3.4 um from the
  middle, so three wider straps were taken instead.
- Scan port trees (e2cfe75). ``scan_en`` and ``scan_mode`` are held by case
  analysis, so repair does not buffer them. After placement each gets a
  tree built by recursive bisection of its loads, with repeaters every
  100 um and no buffer over a slice, in place of the 1,611 buffers that
  earlier repair had put on ``scan_en``. The case-port repair step is gone.
- Clamp inputs (a2bed63, d08fc96). The power-intent check found 1,850 of
  the 4,880 slice outputs reaching their clamp through one or two repair
  buffers on ``VDD_SOC``, whose inputs float while the slices are off. The
  nets into the clamps are now kept from repair, and each clamp is placed
  at its slice pin before the placement repair.

2 Builds
========

The flow's figures after the routed repair, for the three builds, are
given below. Build 020a has the grid and the port trees, 020c adds the
kept clamp nets alone, and 020d adds the clamp placement.

.. list-table:: The top after the routed repair (flow's extraction)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Run 019a
     - Run 020a
     - Run 020c
     - Run 020d
   * - Setup WNS / TNS
     - -62.2 ps / -1.1 ns
     - -27.4 ps / -0.71 ns
     - -70.9 ps / -24.6 ns
     - -23.5 ps / -0.30 ns
   * - Hold WNS
     - +6.2 ps
     - +5.3 ps
     - +6.1 ps
     - +5.1 ps
   * - Overflow at global routing (tracks)
     - 24,965
     - 14,327
     - 8,890
     - 17,855
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Keeping the clamp nets from repair alone (020c) cost 47 ps and 24 ns of
TNS, because timing-driven placement had pulled the clamps of the outer
slices toward the logic that they feed, and the slices' own output buffers
then drove wires of 100 um and more. With the clamps at their pins (020d)
the nets into them are 16 um long on average and 40 um at most. The
overflow is against the router's derated capacity; every crowded edge
still had free tracks, and detailed routing ended with no violation in
each build. It lies in the south half of the spine between x = 200 and
500 um, where the client buses turn into the spine.

The slice clock pins are reached 451 to 456 ps after the clock port in
020d (placement estimate), against about 430 ps in 020a. On the flow's
extraction of 020a the paths into the slices kept 20 to 30 ps of setup
slack and the paths out of them were the worst at -21 ps, so moving the
pins earlier would trade one side for the other.

3 Sign-off Checks on 020a
=========================

``signoff run signoff/siargao_l2.toml --only slack,electrical,ir -j 6`` ran
on the top of 020a (run 020b), a layout of cbfba37 with the grid and the
port trees not yet committed.

.. code-block:: text

    OPEN  electrical   10 of 19 items passed, 3041 s
          fail slew/func/SS: 534 pins over; worst rebuffer53591/A 0.6247 ns (at most 0.32)
    OPEN  slack        49 of 51 items passed, 3050 s
          fail setup/func/SS: -0.082153 ns (at least 0), client2_req_op[0] to
          u_xbar_req.g_client[2].release_charged[1]$_DFFE_PP_/D; 85 of 75313 endpoints miss
          fail setup/slices_off/SS: -0.082153 ns ... 52 of 67355 endpoints miss

``scan_mode`` is no longer among the slew failures. The slice outputs into
the memory merge are no longer among the worst setup paths. The worst now
enter at client ports: ``client2_req_op[0]`` spends 154 ps on its wire over
the south row and 106 ps in three repair buffers before the release
bookkeeping logic, and ``client1_rsp_ready`` reaches its output stage's
clock-gate enable, whose clock arrives 200 ps before the registers' mean.
The slew failures are inputs of setup repair buffers, at up to 0.62 ns in
sign-off's extraction, on nets that the flow's own extraction gave at the
limit. The drop analysis gave 1.41% on ``VDD_SOC`` and 1.37% on ``VSS``
against 2.0% (4.20% on ``VSS`` in run 019b), and stopped on ``VDD_GFX``:

.. code-block:: text

    OPEN  ir           2 of 3 items passed, 7053 s
          error drop/VDD_GFX: VDD_GFX is not in one piece; see the check grid

With M9 straps of 3.2 um, 2 um apart, the grid generator had left out the
middle strap of every bump column, in the slices and in the spine alike.
The spine's VDD_GFX passages ride on that strap, so VDD_GFX crossed the
spine in one column instead of 14, and the link strap that ties the
columns together joined only slices 0 and 4. The same grid stood in 020c
and 020d. A try with 2.2 um straps 1.2 um apart had lost two straps of
five the same way, while 1.6 um straps 3.4 um apart (runs 018 and 019)
had all stood. The grid of 9b6387a takes three straps of 2.8 um, 3.4 um
apart: its floorplan stage, rebuilt on the placement inputs of 020d,
gives 14 passages and 960 ``VDD_GFX`` source points again, as before the
change. No layout has been routed or judged with it yet.

4 Slice Sign-off
================

``signoff run signoff/l2_slice.toml -j 6 --record`` ran on the slice built
again in this run (run 020e) and gave SIGNOFF PASS, with the figures of
run 018a: setup +16.5 ps, hold +9.8 ps, 0.32% drop on each rail. Power is
151.9 mW against 154.3 mW, from the activity of the extended testbench.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3240 s
    PASS  gatesim      24 of 24 items passed, 3247 s
    PASS  mutants      2 of 2 items passed, 3413 s
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Not Run
=========

A whole run of the top was started on the layout of 020d and stopped
within its first minutes, once the drop analysis of run 020b had shown
the split ``VDD_GFX`` grid, which that layout shares; a run with the
checks ``coverage``, ``mutants``, ``grid``, ``drc``, ``slack``,
``electrical``, ``placement`` and ``routing`` on the same layout was
stopped after placement and coverage had passed, to leave the machine to
continuous integration. So the top's DRC with the wider M8 and M9 straps,
its mutants with the new directed cases, and its timing after the clamp
placement have not been judged by sign-off. Flat timing was not run.

6 Continuous Integration
========================

``.ci/run`` on a clean clone of 5b817c4 with an empty home passed in
113 minutes. The top was built with the grid of 9b6387a: its floorplan,
placement and global routing equal those of 020d (overflow 17,855, placed
setup -74.3 ps), and after the routed repair it gave -23.6 ps setup and
+3.9 ps hold with no router violation. Both final netlists were proved
equal to the RTL. The mutant check passed with the new directed cases:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1465 s
          survivor 0 (all): rtl/slice/l2_slice.v:778 ... s1_bank_use
          survivor 2 (all): rtl/top/l2_owt.v:317 ... u_release.u_owt.flag
          survivor 8 (all): rtl/top/l2_rr_arbiter.v:54 ... after_last[0] stuck at 0
          survivor 24 (all): rtl/lib/l2_clock_gate.v:12 ... test_enable inverted

7 Next
======

- Route the top with the grid of 9b6387a and run its whole sign-off.
- Setup: the release bookkeeping beside the client port registers, and the
  clock of the output stages' gates against the ``rsp_ready`` inputs.
- Slew: a design-rule margin in the repairs, for the gap between the
  flow's extraction and sign-off's.
