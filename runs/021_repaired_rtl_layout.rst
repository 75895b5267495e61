.. =============================================================================
.. 021_repaired_rtl_layout.rst : both levels laid out again on the repaired RTL
.. =============================================================================

=====================================================
Run 021: Both Levels Laid Out on the Repaired RTL
=====================================================

1 Changes
=========

The RTL since run 020 mends eight faults seen at the ports: the fabric
side of the link takes every reset effect from the fabric domain's own
reset, ``pm_off_ack`` follows the power state through a reset of either
domain, a held response channel no longer stops snoops, other slices'
fills or other clients' releases (an eight-entry defer queue in each
slice, fills that never wait for response room, per-client load holds),
the slices take the top's ``NUM_SLICES``, a failed write is charged to the
covering releases of each slice, a store retry waits in a register over a
dirty victim, and loads of one sector are taken one a cycle. Each mend has
its test in the top's testbench. Both levels were built once from a clean
build folder (``/var/cache`` through the ``build`` link), with eight
threads for layout.

2 Builds
========

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Level
     - What it decided
   * - 021a
     - both
     - First build of the repaired RTL. Slice: 46,250 synthesized cells
       (43,055 in run 020e), 10,779 registers, 374 of them in the new
       defer queue; placed at 65.9% utilization, outside the floorplan
       check's band of 61 to 65%; routed and repaired at -5.4 ps setup
       and +9.1 ps hold by the flow's extraction, and +4.4 ps and +8.9 ps
       by sign-off's slack check. Top: -161.9 ps setup on 57 endpoints
       (TNS -0.92 ns), hold +4.6 ps, no router violation. The worst path
       is ``client2_req_wmask[17]``, whose wire the router took down to M3
       along the die edge and up the channel between slices 5 and 6
       (203 um of M3, 248 ps of wire), where the other client inputs climb
       on M7; 218 of the 2,404 client nets have over 60 um on M2 to M5.
   * - 021c
     - slice
     - Placement that keeps none of the timing-driven placer's changes
       (``GPL_KEEP_OVERFLOW = 0``), since those added 413 um2 (1.3 points)
       on a rough placement. Utilization after placement was again 65.9%:
       setup repair after legalization found 7,900 failing endpoints and
       put in 3,855 buffers, and global routing failed (GRT-0116) beside
       the write-buffer macros. Not taken.
   * - 021d
     - slice
     - Repair stage with a second round of late port registers, timed
       after the first: -0.5 ps by the flow's extraction with the SLVT
       delay buffer, +2.1 ps with the regular-threshold one.
   * - 021b
     - top
     - The top built against the slice of run 021d: -193.7 ps on 5,035
       endpoints (TNS -208 ns), with 993 pins over the slew limit at the
       flow's extraction, the worst a five-input gate driving 80 fF over
       the spine into slice 4's fill stage clock gate (830 ps of slew).
   * - 021e
     - top
     - The repair stage of 021b with slew and load repair ahead of its hold
       and sizing steps: 1,721 buffers on 1,535 nets; -164.2 ps setup,
       TNS -4.6 ns, hold +3.0 ps, no router violation after three calls
       of the router.
   * - 021f
     - slice
     - Whole sign-off run on 021d: FAIL. ``design`` counted the slice
       instances' ``NUM_SLICES`` as an override of the slice's parameters,
       and the benches that put the slice's netlist in its place did not
       build (``gatesim``, ``mutants``, ``power``, ``ir``); ``clocks``
       found five port registers up to 45.4 ps after the mean clock
       arrival against 37 ps, behind the regular-threshold delay buffer.
   * - 021g
     - slice
     - The slice instances pass the count unless
       ``L2_SLICE_AT_DEFAULT_COUNT`` is defined, which the slice's bench
       does (``design`` and ``gatesim`` pass), and the repair stage puts in
       the slower delay buffer only where a register stays within 32 ps
       of the mean arrival: all twelve take the SLVT one. Sign-off: setup
       +8.2 ps, hold +8.9 ps, port skew 31.8 ps; the flow's extraction
       reads -0.5 ps, listed as ``l2_slice_flow_setup``.
   * - 021h
     - top
     - The top built against the views of the slice of run 021g.
       -162.7 ps setup (TNS -3.19 ns) and +5.5 ps hold by the flow's extraction, no router violation; 98,054 synthesized cells.
   * - 021i
     - slice
     - Whole sign-off run of the slice of 021g, recorded. SIGNOFF FAIL on mutants alone: 24 of 30 of the draw caught (80%), 18 of 20 of the control draw; every other check passes, with setup +8.2 ps, hold +8.9 ps and 0.393% drop at the slow corner over the drain window. The mutants miss has been listed since.
   * - 021j
     - top
     - Sign-off of the top of 021h. The sign-off checks slack, electrical, ir and power alone, before the top's rows were renewed: setup -206.4 ps at the slow corner (115 endpoints in ``func``), -88.4 ps typical and -27.9 ps fast, output setup -5.6 ps on ``client3_req_ready``, hold +5.4 ps; 441 slew pins at the slow corner; drop 3.44% on ``VDD_GFX``, 3.20% on ``VSS``, 2.26% on ``VDD_SOC`` at the slow corner over the drain window, 1.35 W in all. A whole run of the top was started after it and stopped before its end, unfinished.

3 Mutants
=========

``make mutants`` at 7caaf05 failed to build its bench: the bench passed
``NUM_SLICES`` to the design, and the mutated design has no parameters.
With the count passed only when a bench run gives it (c83d5db), 25 of 30
mutants of the whole draw were caught (83.3% against 85%). The held-client
traffic case then ran in every slice and the release flag case for every
entry of the write table (7ea120f); 26 of 30, and 15 of 20 of the control
draw, were caught (86.7% and 75%), and the check passes. Of the survivors, entry 17's flag
mutant changes a clear of the flag that a later assignment of the same
process overrides in the mutated netlist, as read there, so it looks
equivalent; that was not proved. The others are listed in the README.

4 Figures Before and After
==========================

=====================  ===============  ============================
Figure                 Run 020          Run 021
=====================  ===============  ============================
Slice cells            43,055           46,250
Slice utilization      63.9% placed     65.9% placed (listed miss)
Slice sign-off setup   +16.5 ps         +8.2 ps
Top setup (flow)       -23.5 ps (020d)  -162.7 ps (021h)
=====================  ===============  ============================
