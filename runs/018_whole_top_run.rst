.. =============================================================================
.. 018_whole_top_run.rst : fill beside the cells, and the top's whole run
.. =============================================================================

======================================================
Run 018: Fill Beside the Cells and the Top's Whole Run
======================================================

1 Why the Top's Run Took Seven Hours
====================================

The sign-off command lets two tools that read the database run side by
side only while its memory estimate fits the machine: it counts about 22
bytes for each byte of the database for each tool, and 60 for itself. The
top's database was 426 MB (run 017b), so every timing session, port audit,
drop analysis and routing tile ran one after another, and the three port
audits alone took close to six hours.

Of the 1,003,670 instances of that database, 842,748 were fill and decap
cells. The spine's rows are about a sixth full, and the east column north
and south of the spine holds no cells at all, so filling every free site
filled most of the top's 266,500 um2 outside the slices. Without them the
database is 269 MB.

The repair stage of the top now takes fill out again after placing it
(``flow/common/thin_fill.tcl``): every run of abutting fill cells between
two other cells or row ends loses its inner part wherever that part is at
least 1 um wide. Every remaining fill cell abuts a logic cell or a tap, and
taps stay where they are. The gaps follow the kit's rules as the cells are
drawn (0.25 nm database units): each cell's outer gates stand 17 nm inside
its edge, so two cells a site apart would leave 88 nm between gates, below
the gate pitch rule's 100 nm, while gaps of 1 um leave nothing near. Well,
select and fin layers span each cell's full width, and no cell that
borders a gap is narrower than a tap (108 nm), the width rules' minimum.
The DRC of the whole run below passed with the gaps in place.

2 Builds
========

The slice was built again from its floorplan on this machine's build
folder with the grid of run 017 (run 018a), and its whole run
(``signoff run signoff/l2_slice.toml -j 6 --record``) gave SIGNOFF PASS
in about 30 minutes, with the figures of run 017e to the last digit:
setup +16.5 ps, hold +9.8 ps, 154.3 mW, 0.316% drop. The rebuild wrote
the slice's GDS again, so the whole run was made after every build step
that could touch it.

The top was built again on it with the thinned fill (run 018b, commit
ca81d8c). Its placement and routing are those of run 017f, and the repair
stage took out 751,426 of its 849,296 fill cells:

.. list-table:: The top before and after the fill change
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 017f (all sites filled)
     - Run 018b (fill beside the cells)
   * - Setup WNS / TNS after the repair stage (flow)
     - -74.6 ps / -52.5 ns
     - -74.2 ps / -51.6 ns
   * - Hold WNS (flow)
     - -1.6 ps
     - -1.6 ps
   * - Router violations
     - 0
     - 0
   * - Instances in the sign-off database
     - 1,003,670
     - 269,377
   * - Sign-off database (MB)
     - 426 (run 017b)
     - 269
   * - Tools side by side in the sign-off run
     - 1
     - up to 4

3 The Top's Whole Run
=====================

``signoff run signoff/siargao_l2.toml -j 12 --record`` ran on commit
d3ce3ea (run 018c), from 02:14, on the layout of run 018b. Its nine timing sessions ran three and
four at a time and were done after 28 minutes, the three port audits ran
side by side from 02:42, and the DRC of 1,068 sampled windows ran beside
them from 02:33 to 03:32.

It ended after 2 hours 27 minutes with SIGNOFF FAIL. It is the first whole
run of the top that reached its end, and its figures are recorded in
``runs/signoff.csv``. Two checks failed outside the pending list:

- ``lvs``: 28,285 n-wells reach no tap. Taking out every run of fill split
  the rows into islands of logic with no tap in them. Run 019 keeps the
  fill that joins each cell to a tap.
- ``clocks``: every item passed, and the pending row written for it, on
  the guess that its port windows would be missed, failed the check. The
  row is removed.

.. code-block:: text

    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  placement    4 of 4 items passed, 90 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  grid         9 of 9 items passed, 360 s
    PASS  crossings    11 of 11 items passed, 365 s
    PASS  rtl          6 of 6 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  macros       7 of 7 items passed, 969 s
    OPEN  mutants      1 of 2 items passed, 1172 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  power        4 of 4 items passed, 1517 s
    PASS  parasitics   3 of 3 items passed, 1686 s
    OPEN  electrical   9 of 19 items passed, 1687 s
          fail slew/func/SS: 464 pins over; worst
          g_slice[3].u_slice/scan_mode 4.221 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad
          between: client0_rsp_valid, ..., client3_rsp_valid
    OPEN  slack        44 of 51 items passed, 1694 s
          fail setup/func/SS: -0.11358 ns (at least 0), client1_rsp_ready
          to u_xbar_rsp.g_client[1].u_output.u_spare_gate.u_cell/ENA;
          1145 of 75313 endpoints miss, by 20.59 ns in all
          fail output_setup/func/SS: -0.035904 ns, to client3_rsp_valid
          fail hold/func/FF: -0.002469 ns, to
          u_xbar_rsp.g_merge[0].g_half[1].u_arbiter.after_last[0]/SI
    PASS  corners      14 of 14 items passed, 1694 s
    OPEN  ir           1 of 3 items passed, 2621 s
          fail drop/VDD_GFX: 4.0301 % (at most 2), 28.2 mV at g_slice[2]
          fail drop/VSS: 4.2037 % (at most 2), 29.4 mV at g_slice[5]
    PASS  drc          3 of 3 items passed, 4637 s
    PASS  exceptions   3 of 3 items passed, 6659 s
    FAIL  clocks       24 of 25 items passed, 6660 s
          fail pending/*: nothing fails under the pending row
          siargao_l2:clocks: remove the row
    PASS  constrained  26 of 26 items passed, 6660 s
    PASS  sdc          30 of 30 items passed, 6663 s
    FAIL  lvs          6 of 7 items passed, 7055 s
          fail wells: 28285 n-wells reach no tap (fill every row)
    PASS  routing      6 of 6 items passed, 8801 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL siargao_l2 (not signed off): 24 passed; failed: lvs,
    clocks; open: mutants, ir, slack, electrical

The top draws 1,328.8 mW with its eight slices, and 222,410 endpoints are
timed across the three modes. The hold miss (-2.5 ps at the fast corner)
is one scan input.

4 Findings
==========

Slack
-----

The worst setup paths run from the client response ready inputs into the
clock-gate enables of the response output stages. The port budget counts
from the mean clock arrival at the registers (580 ps at the slow corner),
but a stage's clock gate is clocked from the upper part of the tree, about
160 ps earlier, so the enable loses that time. The input net itself takes
147 ps: the pin is on the south edge and its wire crosses the south slice
row unbuffered on M7.

Slew
----

The worst slews are the slices' ``scan_mode`` pins, at 4.2 ns: the net
runs from its port to all eight slices with no buffer, because the flow
holds ``scan_mode`` by case analysis and its repair of design rules leaves
such port nets alone. These pins were not over the limit in run 017b, and
what changed between the two netlists has not been traced. The other
slews are buffer inputs on long wires and scan inputs, as in run 017b.

Drop
----

``VDD_GFX`` drops 4.03% and ``VSS`` 4.20%, against 2.0%; ``VDD_SOC``
passes. A scratch analysis of ``VDD_GFX`` with the command's layer and via
resistances on the same database gave the same 4.03%. With no resistance
in the vias above M6 it gave 3.81%, and with a tenth of the sheet
resistance on M8 and M9 it gave 2.13%, so the drop lies about half in the
M8 and M9 straps and half in M7 and the slices' M6 pins.

5 Trials Not Kept
=================

Two trials repaired slew and load limits in the top's repair stage, on the
routed database of run 018b. Both routed with no violation, and neither is
kept:

.. list-table:: Repair of design rules in the repair stage (flow's figures)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 018b
     - Run 018d (after timing repair)
     - Run 018e (before timing repair)
   * - Setup WNS / TNS
     - -74.2 ps / -51.6 ns
     - -402.8 ps / -139.8 ns
     - -197.0 ps / -14.1 ns
   * - Hold WNS
     - -1.6 ps
     - -19.7 ps
     - +3.5 ps
   * - Buffers the repair of design rules added
     - none
     - 1,555
     - 1,606
   * - Pins over the slew limit (flow)
     - 452
     - not counted
     - 160, the worst at 602 ps

Run 018d buffered 1,283 nets after the timing repair, long wires among
them, and broke the paths that the timing repair had just closed. In run
018e the hold repair that followed added 12,369 buffers, as in run 018b,
and their inputs brought new slews.

6 Next
======

Run 019 keeps the fill that joins every cell to a tap, buffers each
client response output beside its register, repairs design rules once
more after placement and hold once more at the end of the repair stage.
The top's setup paths into the response stages' clock-gate enables, the
slices' ``scan_mode`` net and the top grid's drop stay open.
