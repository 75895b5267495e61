.. =============================================================================
.. 014_top_fences_and_ports.rst : top placement with fences and port fixes
.. =============================================================================

=================================================
Run 014: Top Placement, Fences and Port Paths
=================================================

1 Starting Point
================

The top of commit c1bb2c0 was placed by a clean checkout's flow at 4
threads (run 014a). Its own placed-design report gave the figures below,
including the new count of signal nets with pins on both sides of the
vertical line through the middle of the slice rows.

.. code-block:: text

    worst slack max -90.7      tns max -766.2
    cells 167950 slvt 18683 slvt_pct 11.1
    nets_across_middle 5735 at x 346.2

The worst paths were:

- ``client3_rsp_valid`` (-90.7 ps), from the first flop of the GPU reset
  synchronizer through the handshake force to the port. One synchronizer
  served all four clients, so its output crossed the spine to each band.
- slice 7's ``req_addr`` and ``req_valid`` and slice 4's ``req_wmask``
  (-69.8 to -44.6 ps), from the far request registers, which had settled
  halfway between their arbitration stage and the slice.
- ``u_release.u_fill_stage.head_data`` (-54.2 ps), the fill stage's
  read-table lookup.
- ``client3_rsp_rdata`` bits (-29.4 ps), whose repeaters stood in the east
  column.

2 Fences for Each Half (Review Finding AR-1)
============================================

Run 014b fenced every slice's clamps and stages into a band of the spine
along its slice, and each half's merges into a band in the middle of the
spine under that half. A fenced region is closed to all other cells, so the
logic between the fenced registers, left outside, was placed round the
bands: global placement's wire estimate rose from 4.2 to 14.6 m and was
stopped. Run 014c added to each fence the logic whose neighbours all
belonged to it (three passes) and left free strips between the bands.

.. list-table:: Placed top with and without fences
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 014a, no fences
     - 014c, fences
   * - Worst setup slack (ps)
     - -90.7
     - -365.0
   * - TNS (ns)
     - -0.77
     - -95.4
   * - Cells after repair
     - 167,950
     - 185,811
   * - Nets across the middle
     - 5,735
     - 7,782

The logic joining a half's merges to the client bands and to the engine
stayed unfenced and had no room in the spine, so the fences were dropped.
AR-1 stays open. The count of nets across the middle does not fall with
fences at this spine, so the spine cannot yet be derived from the merged
buses alone.

3 Port Paths
============

Run 014d gave each client a reset synchronizer and a port-open register of
its own, in the client's port band, and fenced each far request register
into a 12 um band along its slice's port edge. Only those registers are
fenced, 333 cells a slice.

Run 014e kept the client response outputs unbuffered over the south row.
After detailed placement the repeater chains on those outputs are removed
and their nets kept from repair, which then sizes the drivers beside the
output registers. The chains had led ``client3_rsp_rdata[141]`` from its
register at (485.6, 221.7) east to the east column, down to the die's
south edge and back west to its pin at (498.4, 0), through nine
repeaters. With a sized driver the same path has 168 ps of slack.

.. list-table:: Placed top, worst setup slack at the slow corner
   :header-rows: 1
   :widths: 30 18 18 34

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - 014a, commit c1bb2c0
     - -90.7
     - -0.77
     - ``client3_rsp_valid``
   * - 014d, client reset copies, far bands
     - -49.6
     - -0.08
     - ``client3_rsp_rdata[141]``
   * - 014e, unbuffered client responses
     - -35.0
     - -0.17
     - ``u_xbar_req.g_client[3].release_charged[1]``
   * - 014f, smaller top (commit 35c8305)
     - -24.9
     - -0.05
     - ``u_xbar_req.g_client[3].release_charged[1]``

Runs 014e and 014f are within 5% of the period (37 ps). Their worst paths
run from the ``rst_gpu_n`` pin, under its one-period bound, into the release
bookkeeping of the client ports. Run 014f places the top of 97,001
synthesized cells (single-entry fill stages, no engine queue entries, a
4-deep receive data FIFO), which has 131,182 cells after repair against
163,516 in run 014e and 5,009 nets across the middle.
