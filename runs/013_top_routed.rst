.. =============================================================================
.. 013_top_routed.rst : restructured top through routing, GDS and sign-off
.. =============================================================================

==================================================
Run 013: Restructured Top Through Routing and GDS
==================================================

1 Run
=====

The top of run 011e, with the power request crossing from its fabric
register, was built by ``make ci`` on a clean checkout of commit cb64e79,
from synthesis through global routing, against the slice of run 010 rebuilt
in the same checkout. Detailed routing was then tried twice (sections 4 and
5), the second time at commit 4caba89. The placement used 4 threads and the
clock tree and routing 8.

2 Placement and Clock Tree
==========================

The floorplan check passed on the placed top: 167,946 cells, 11.1% of them
SLVT, 41,041 scan flops, all stitched. The slice clock gates arrived at 293
to 361 ps at the slow corner and the slice clock pins at 405 to 414 ps. The
repair after the tree inserted 2,378 buffers and 3,713 hold buffers.

3 Global Route
==============

Global routing ended 25,296 tracks over the derated capacity on 22,640
gcell edges, 42 of them short of tracks before derating. Its repair
inserted 15,412 hold buffers at the fast corner. Setup on the global
routes' parasitics was -310.0 ps (TNS -172.9 ns). The worst paths are the
clients' return data from the output registers to the south pins, for
example ``client1_rsp_rdata[86]``, whose last wire carries 55 fF with an
811 ps slew and 271 ps of delay. Each client's 606 pins stand in about
80 um of the south edge under the two middle slice columns, and their wires
climb 200 um over the south row on M7 alone, where no repeater can stand,
so global routing led some of them round.

4 First Detailed Route
======================

The router started from that global route with its 15,412 hold buffers.
After six passes, held there so that CI would end in its time, 5,729
violations were left and some nets had no route, so the flow stopped with
"Design has unrouted nets" and wrote no routed database. The passes took
about six minutes each, and the count fell slowly after the fourth:

.. code-block:: text

    pass    1        2        3        4       5       6
    viol.   139,294  25,515   19,291   12,842  8,761   5,729

5 Second Detailed Route
=======================

The global route was made again without its repair
(``SKIP_INCREMENTAL_REPAIR``), which left the 3,713 hold buffers of the
clock-tree stage. Detailed routing then reached zero violations in 6 min
47 s at 8 threads and 6.2 GB, and the final stage merged the GDS. The flow's
own report on the routed top, at both corners on its own extraction, gave
the figures below.

=====================  ===================
Figure                 Routed top
=====================  ===================
Router violations      0
Setup slack, slow      -139.4 ps
Setup TNS, slow        -38,661 ps
Hold slack, fast       +1.1 ps
=====================  ===================

On the final netlists of both levels the scan flush passed (70 chains,
121,593 flops, every isolation flop holding both values) and so did the
power sequence (1,410 output samples known while off, 32 snoops answered
with no copy, 24 loads matched after power-up). The top's netlist after
global routing was not proved equal to the RTL: eqcheck ended inconclusive
after its budget of 546 s, with 47 registers of the reference unpaired.

6 Sign-off
==========

The slice's whole sign-off run in the same checkout (commit 223cb7e, with
the testbench cases for the slice's mutants) gave SIGNOFF PASS:

.. code-block:: text

    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

The top's whole run (``signoff run signoff/siargao_l2.toml -j 6``) was
started at 03:26 and had finished the checks below when the session ended.
Its timing ran one mode and corner at a time, about 15 minutes each, and
had reached ``func`` at the slow corner. Timing, the drop, DRC, LVS and the
rest were not reached.

.. code-block:: text

    OPEN  size       fail cells: 1.283e+05 cells (at most 1.02e+05)
    OPEN  structure  fail constant_output: fabric_txrsp_flit[10] ... [13]
                     fail listed: fabric_txreq_flit[46], [47], [50], [51]
    PASS  design, bench, coverage, gatesim (24 of 24)
    PASS  equiv, rtl, placement (the pending rows under them are removed)
    OPEN  mutants    fail all: 25 of 30 caught (at least 85%)
    N/A   antenna    the kit has no antenna rules

The structure findings are corrected in the configuration: the SnpResp
opcode bits are listed and the request-flit bits that are not constant are
not. Flat timing (``make flat-timing``) read the sign-off outputs of both
levels, and gave these figures for the top with every slice in place.

==========  ======  ==============  =============
Mode        Corner  Setup WNS (ps)  Hold WNS (ps)
==========  ======  ==============  =============
func        slow    -138.7          +21.0
func        fast    +51.5           +1.7
slices_off  slow    -122.3          +21.0
slices_off  fast    +66.0           +1.7
scan_shift  slow    +6.5            +21.0
scan_shift  fast    +286.5          +1.7
==========  ======  ==============  =============

The worst setup paths across a slice boundary are a slice's ``in_ready``
into the clock-gate enable of its far request stage (-105.4 ps) and a far
request stage's register into slice 7's S0 logic (-90.7 ps), whose input
budget is 240 ps.

7 Diagnosis and Next Steps
==========================

- The client pins should spread over all four columns of the south row,
  each client's band of port registers above its own pins, which halves the
  M7 demand per micron over the south row.
- The tree and global-route repairs inserted 19,125 hold buffers in all,
  8,880 of them in chains. Of the rest, most feed scan inputs (SI) of the
  crossbar's and the engine's data registers, which sit behind the clock
  gates of their two-entry stages: the chains are stitched by location
  across the subtrees of different gates, whose skew the shift path must
  cover. Stitching each chain within the registers of one gate, or one leaf
  of the tree, would remove most of them.
- The spine and the size findings of the review (AR-1, AR-2) stand.
