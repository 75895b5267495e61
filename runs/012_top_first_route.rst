.. =============================================================================
.. 012_top_first_route.rst : first clock tree, routing and GDS of the top
.. =============================================================================

=========================================
Run 012: First Clock Tree and Route of Top
=========================================

1 Purpose
=========

The top had never passed placement. Its clock tree, routing and GDS stages
were run once on the netlist of run 007e in a scratch build, against the
abstract and views of the slice of run 010, to find what the stages need
before the restructured RTL of run 011 reached them. The flow ran at 4
threads to the tree and at 8 for routing.

2 Clock Tree
============

The slice clock gates were taken off the clock net before the tree was
built and hung on a branch of their own from its root afterwards
(``flow/siargao_l2/gates_detach.tcl`` and ``cts.tcl``). The project's clock
report (``flow/common/report_clocks.tcl``) gave the arrivals below at the
slow corner on the placement's wire estimates.

==========  =========  ======  ========  ========  ========  =======
Clock       Sinks      Count   Min (ps)  Mean      Max       Skew
==========  =========  ======  ========  ========  ========  =======
clk_gpu     registers  32,397  591.4     605.5     624.8     33.4
clk_gpu     slices     8       416.7     418.7     421.6     4.8
clk_fabric  registers  3,297   269.8     271.3     272.8     3.0
==========  =========  ======  ========  ========  ========  =======

A slice's registers sit about 230 ps behind its clock pin (the slice's own
report), so they come about 40 ps after the top's. The top's insertion
delay is large. The clock pin lies on the south edge, so the clock climbs
over the south slice row with no buffer for 200 um, and the top's registers
sit in the spine and the east column, up to 700 um from the root.

After the tree, the repair stage stopped at -167.8 ps on one path, from
``pm_off_req`` into the GPU clock's synchronizer. The port's budget stands
against the fabric clock's mean arrival, about 270 ps after the tree, and
the crossing bound of one GPU period counted it again. That path now has no
setup bound (``constraints/crossings.sdc``): the request is a four-phase
level, and its delay moves the handshake by a cycle at most. The repair
also inserted 6,012 hold buffers.

3 Routing and GDS
=================

Global routing ended at 27,225 tracks over the derated capacity on 23,837
gcell edges, 10 of them short of tracks before derating. Detailed routing
then took 31 minutes at 8 threads and 6.7 GB, and ended after 19
iterations with no violation. The final stage merged the slice's GDS into
the top's. Its drop analysis was turned off, because the flow fed each rail
from every top strap and stopped on the top's rail names; sign-off judges
the drop from the bump sources.

The global route's timing without its repair was -385.4 ps, on detours of
the client return wires. Repair at global routing was left on for the
runs that follow.

4 Sign-off Checks Tried
=======================

Size, structure and the layout checks were started on this layout and
stopped when the restructured RTL arrived. The two that finished failed:

.. code-block:: text

    OPEN  size       fail cells: 1.0448e+05 cells (at most 1.02e+05)
    OPEN  structure  fail constant_output: 9 constant outputs (fabric_txreq_flit[0] ...)
                     fail unread_input: 42 unread inputs (client0_req_addr[0] ...)

The constant request-flit bits and the byte-offset address bits that a
sector access does not read are listed with their reasons in the top's
configuration.
