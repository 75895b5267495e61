.. =============================================================================
.. 006_top_spine_190.rst : top spine at 190 um, scan and reset exceptions
.. =============================================================================

====================================================
Run 006: Top Spine at 190 um, Scan and Reset Bounds
====================================================

1 Failure
=========

The first placement of the top (run 006a, 95 um spine) missed setup by
296.8 ps, and its global route was stopped after three iterations with
about 2.9 million tracks over capacity. About 6,200 nets crossed the spine
at the middle channel, against 5,929 tracks on M2, M4 and M6. The worst
paths fell in three groups that were not logic:

- the scan ports, timed at ``clk_gpu`` with a 300 ps budget in ``func``,
  for example ``scan_out_slice[25]`` from slice 3 across 690 um to the west
  edge (-296.8 ps);
- the raw ``rst_gpu_n`` pin forcing ``req_ready`` and ``rsp_valid`` off,
  held to one GPU period with the clients' 300 ps output budget
  (-160.5 ps);
- wires detoured round the overflowing spine.

2 Diagnosis
===========

The plan sized the spine for about 3,050 wires, with each return path and
memory channel merged as it passes the slices. The netlist keeps them
apart, so twice as many nets cross the middle. The spine height is now
derived from the measured count in Siargao-L2 Top Floorplan, section 3:
6,200 wires at 55% track use need 181 um, and the grid takes 6 um more.

Outside shift every flop takes its functional input, so the scan data ports
carry no function in ``func`` or ``slices_off``. The raw reset pin is
asynchronous to both clocks. It forces the handshake outputs off while the
synchronized reset takes two edges to reach the registers, so the force has
no clock edge to meet.

3 Fix
=====

- ``SPINE_HEIGHT`` is 190 um (704 rows). The die is 888.570 x 592.380 um and
  the east column 196 um wide.
- In ``func`` and ``slices_off`` the scan data ports keep their budgets but
  lose their setup check by a false path ``-setup`` on the named ports. Their
  hold check stays, and ``scan_shift`` times them at 100 MHz.
- Each reset pin is bounded to its interface's handshake outputs by a
  ``set_max_delay`` of two periods of its clock, the output budget included.
  The pin's other paths keep their bound of one period.

4 Figures
=========

The table compares the placements before and after, both from the netlist
before the far-slice stages (slow corner, ideal clocks, 5% OCV). Overflow is
counted against the derated capacity of global routing.

========================  ================  ================
Figure                    006a, 95 um       006b, 190 um
========================  ================  ================
Worst setup slack         -296.8 ps         -212.3 ps
Total negative slack      -120,833 ps       -281,343 ps
Worst hold slack          21.0 ps           27.3 ps
Nets across the middle    about 6,200       6,446
Global route overflow     2.9 M (3 rounds)  65,384 tracks
Placed cells              123,041           125,982
========================  ================  ================

The total grew because the new worst paths, from the fill path of the
release engine to the far slices and from the output registers to the
client pins, now span a wider die. The remaining overflow lay within 60 um
of the spine's south edge (run 007). Slack was not judged after the clock
tree or on a routed layout.
