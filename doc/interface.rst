==================================
Siargao-L2 Interface Specification
==================================

1 Overview
==========

Siargao-L2 is seen through four client ports on ``clk_gpu``, a CHI-subset
fabric link and a power-manager handshake on ``clk_fabric``, and scan ports.
It has one configuration bit, written in band on the fabric request channel.
The slice partition ``l2_slice`` is hardened on its own, and its ports are
given here as well. Both modules ``siargao_l2`` and ``l2_slice`` take the
parameter ``NUM_SLICES``, and all widths here are for its default of 8. The
design is described in the Siargao-L2 Specification.

2 Conventions
=============

2.1 Handshakes
--------------

Ports with a valid and a ready signal follow the rules below.

- A transfer takes place at a rising clock edge at which valid and ready are
  both 1.
- Once valid is 1, the sender keeps valid and the payload unchanged until the
  transfer.
- Ready can change in any cycle and does not wait for valid.
- The design's ready and valid outputs come from registers, except that each
  is also forced to 0 by its domain's raw reset pin.

Ports with a valid signal and no ready (slice ``ack_``, the fabric flits) are
taken in each cycle in which valid is 1. ``ctl_drain`` and ``ctl_inv_done``
are one-cycle pulses.

2.2 Data Layout
---------------

Byte k of a sector (address offset k) is ``data[8*k+7:8*k]``, and mask or byte
enable bit k belongs to byte k. A store with all mask bits set is a
full-sector store, and any other store is a partial store. A store with no
mask bit set changes no data, and can still reach the fabric as a write with
no byte enabled.

3 Top-Level Ports
=================

3.1 Clocks and Resets
---------------------

The clock and reset pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_gpu``
     - in
     - 1
     - south
     - GPU clock, 1.35 GHz
   * - ``rst_gpu_n``
     - in
     - 1
     - south
     - GPU-domain reset, active low, asynchronous assertion, released
       through a synchronizer
   * - ``clk_fabric``
     - in
     - 1
     - east
     - fabric clock, 1.0 GHz, asynchronous to ``clk_gpu``
   * - ``rst_fabric_n``
     - in
     - 1
     - east
     - fabric-domain reset, active low, asynchronous assertion, released
       through a synchronizer

3.2 Client Ports
----------------

Each of the four client ports has the prefix ``client0_`` to ``client3_``,
runs on ``clk_gpu`` and sits on the south edge. The signals of one port are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Signal
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request ready
   * - ``req_op``
     - in
     - 2
     - 0 load, 1 store, 2 release, 3 reserved (answered with an error)
   * - ``req_addr``
     - in
     - 40
     - byte address, bits [4:0] ignored (ignored for a release)
   * - ``req_wdata``
     - in
     - 256
     - store data (ignored for other operations)
   * - ``req_wmask``
     - in
     - 32
     - store byte mask (ignored for other operations)
   * - ``req_policy``
     - in
     - 1
     - page policy of a store, 1 write-through, 0 write-back (ignored for
       other operations)
   * - ``req_id``
     - in
     - 6
     - request identifier, returned in the response
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_ready``
     - in
     - 1
     - response ready
   * - ``rsp_rdata``
     - out
     - 256
     - load data (not defined for other responses or with ``rsp_error``)
   * - ``rsp_id``
     - out
     - 6
     - ``req_id`` of the request answered
   * - ``rsp_op``
     - out
     - 2
     - ``req_op`` of the request answered (0, 2 or 3)
   * - ``rsp_error``
     - out
     - 1
     - 1 for a load whose fill failed, for a release that covers a poisoned
       or failed write, and for a reserved operation

3.3 Fabric Ports
----------------

The fabric ports have the prefix ``fabric_``, run on ``clk_fabric`` and sit on
the east edge, south of the keep-out. Each channel X has the three signals
``fabric_X_flitv``, ``fabric_X_flit`` and ``fabric_X_lcrdv``. The channels are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 50

   * - Channel
     - ``flitv`` and ``flit`` / ``lcrdv``
     - Flit width
     - Use
   * - ``txreq``
     - out / in
     - 52
     - read and write requests
   * - ``txdat``
     - out / in
     - 297
     - write data
   * - ``txrsp``
     - out / in
     - 14
     - snoop responses
   * - ``rxreq``
     - in / out
     - 20
     - configuration writes
   * - ``rxrsp``
     - in / out
     - 14
     - write completions
   * - ``rxdat``
     - in / out
     - 266
     - read data
   * - ``rxsnp``
     - in / out
     - 52
     - snoops

3.4 Power Manager
-----------------

The power-manager ports run on ``clk_fabric`` and sit on the east edge. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``pm_off_req``
     - in
     - 1
     - 1 asks for the slices to be switched off, 0 asks for them on
   * - ``pm_off_ack``
     - out
     - 1
     - 1 when the slices are off and isolated, 0 when they are on and
       serving

``pm_off_req`` is synchronized inside the design. It must stay at a level
until ``pm_off_ack`` has followed it (four-phase handshake).

3.5 Scan Ports
--------------

The scan ports sit on the west edge and are listed below. In functional
operation ``scan_en`` and ``scan_mode`` are 0.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, passes the clock gates and holds isolation off
   * - ``scan_in_gpu``, ``scan_out_gpu``
     - in, out
     - 4, 4
     - top chains on ``clk_gpu``
   * - ``scan_in_fabric``, ``scan_out_fabric``
     - in, out
     - 2, 2
     - top chains on ``clk_fabric``
   * - ``scan_in_slice``, ``scan_out_slice``
     - in, out
     - 64, 64
     - slice chains, slice i at bits [8*i+7:8*i]

4 Client Operations
===================

4.1 Load
--------

A load reads one sector and gets exactly one response, with ``rsp_op`` 0 and
the sector in ``rsp_rdata``. A load that hits returns within 12 ``clk_gpu``
cycles without contention, counted from the edge that accepts it to the edge
that takes its response. A load that misses returns after its fill read. A
fill that fails returns ``rsp_error`` 1, and the sector is not installed. A
fill read that waited in the top for an outstanding write of its sector also
returns ``rsp_error`` 1 when that write is acknowledged with an error, because
memory may then lack the written bytes. The same holds for a load that waited
for the drain of a buffer entry of its sector, also when its read reaches the
top after that write's Comp.

4.2 Store
---------

Stores are posted and get no response. A store is visible to all later loads
of the same client to the same sector. A slice accepts one load or full-sector
store per cycle without bank conflict, that is, without a request that
meets a partial store's merged write in the same bank. A partial store is a
read-modify-write of its bank and costs one extra bank cycle. A later request
to the same bank that meets the merged write is held one cycle at the slice's
first stage. This limits the cost of a partial store to one cycle of the
slice's throughput.

``req_policy`` chooses write-back (0) or write-through (1) for the store.
While the mode in effect is write-through (section 6), all stores are handled
as write-through.

4.3 Release
-----------

A release gets one response, with ``rsp_op`` 2 and the release's ``req_id``.
The response is sent when every store that the client issued before the
release, and all dirty data that the cache held when the release reached each
slice, has been acknowledged by the fabric. ``rsp_error`` is 1 if any covered
write was poisoned or was acknowledged with an error. Such a write is charged
only to the clients with a store in it and the clients whose release in
progress covers it as dirty data, and within such a client to every release
already accepted, or to its next release if none is.

A client has at most one release outstanding. A second release waits in the
client's request register until the first has completed, which can be before
its response is taken, and the port accepts one more request behind it.

4.4 Reserved Operation
----------------------

A request with ``req_op`` 3 reaches no slice. It gets one response with
``rsp_op`` 3 and ``rsp_error`` 1.

4.5 Order
---------

The requests of one client to one slice take effect in the order of
acceptance. The responses of a client can return in any order, also from one
slice, where a hit can pass an earlier miss, and ``rsp_id`` identifies them.
Requests of different clients to one slice are ordered by that slice's
round-robin arbiter.

A store never waits in its port for a load. In the slice, a store to the
sector of an earlier load of its own client whose fill has not arrived waits
at the first stage until the fill arrives, and the slice's later requests
wait behind it. A store to the sector of an earlier load of its own client
that is waiting for response room goes ahead of that load without changing
the data that the load returns (Siargao-L2 Specification, section 4.4).

The clients share each slice's response queue, so a client that holds
``rsp_ready`` at 0 can delay other clients' load responses from the slices
that hold its responses. Once the holding client's response has headed a
full response queue for 16 cycles, its own requests to that slice wait in
the crossbar. Each other client that holds no miss entry in that slice keeps
one free, and a way of every set in which it holds none, so its first load
there is still looked up and filled, and its stores and releases go on. The holding client delays no snoop answer, no fill of
another slice and no release of another client, with one exception. While a
slice defers loads, the crossbar lets one more load of each client into it,
and a second load of a client waits at the head of its port, so the client's
later requests wait behind it, its releases included (Siargao-L2
Specification, section 4.4).

5 Fabric Link
=============

5.1 Credits
-----------

All channels use link-layer credits by the rules below.

- A receiver grants one credit by holding ``lcrdv`` at 1 for one
  ``clk_fabric`` cycle. A receiver has at most 15 credits outstanding on a
  channel.
- A sender sends one flit per credit that it holds, by holding ``flitv`` at
  1 for one cycle with the flit on ``flit``. A sender keeps unused credits.
- Credits are spent only by flits. No credit is returned without a flit.
- After a ``clk_fabric`` reset both sides start with zero credits, and each
  receiver grants up to its buffer depth again. Credits granted before that
  reset are void. A ``clk_gpu`` reset alone leaves the link and its credits
  as they are.
- The design's receive buffers hold 4 ``rxreq``, 16 ``rxrsp``, 4 ``rxdat``
  and 4 ``rxsnp`` flits. After a reset it grants 4 ``rxreq``, 15 ``rxrsp``
  (the most a receiver may have outstanding), 4 ``rxdat`` and 4 ``rxsnp``
  credits.
- The design grants credits on a receive channel only while its GPU side is
  out of reset and its buffer has room.

5.2 Flit Formats
----------------

The flit fields are listed below by channel, most significant first.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Channel
     - Bits
     - Field
     - Values
   * - ``txreq``
     - [51:48]
     - opcode
     - 1 ReadNoSnp, 2 WriteNoSnpPtl, 3 WriteNoSnpFull
   * -
     - [47:40]
     - txnid
     - 0x00 to 0x1F write, 0x20 to 0x3F read
   * -
     - [39:0]
     - addr
     - sector address, bits [4:0] at 0
   * - ``txdat``
     - [296:289]
     - txnid
     - txnid of the write request
   * -
     - [288]
     - poison
     - 1 if the data came from a buffer entry with a parity error
   * -
     - [287:256]
     - be
     - byte enables, all ones for WriteNoSnpFull
   * -
     - [255:0]
     - data
     - sector data
   * - ``txrsp``
     - [13:10]
     - opcode
     - 2 SnpResp
   * -
     - [9:2]
     - txnid
     - txnid of the snoop
   * -
     - [1:0]
     - resp
     - 0 no copy, 1 write in flight
   * - ``rxreq``
     - [19:16]
     - opcode
     - 8 configuration write
   * -
     - [15:8]
     - txnid
     - ignored
   * -
     - [7:0]
     - data
     - bit 0 configured write-through, bits [7:1] ignored
   * - ``rxrsp``
     - [13:10]
     - opcode
     - 1 Comp
   * -
     - [9:2]
     - txnid
     - txnid of the write
   * -
     - [1:0]
     - resp_err
     - 0 success, any other value error
   * - ``rxdat``
     - [265:258]
     - txnid
     - txnid of the read
   * -
     - [257:256]
     - resp_err
     - 0 success, any other value error
   * -
     - [255:0]
     - data
     - sector data
   * - ``rxsnp``
     - [51:48]
     - opcode
     - 1 SnpInvalid (invalidating), 2 SnpShared (not invalidating)
   * -
     - [47:40]
     - txnid
     - snoop identifier
   * -
     - [39:0]
     - addr
     - the 128-byte line of bits [39:7] is matched

5.3 Transactions
----------------

The transactions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Transaction
     - Flits
   * - Read
     - one ``txreq`` ReadNoSnp for one sector, answered by one ``rxdat`` flit
       with the same txnid
   * - Write
     - one ``txreq`` WriteNoSnpFull or WriteNoSnpPtl, then one ``txdat`` flit
       with the same txnid, answered by one ``rxrsp`` Comp with that txnid
   * - Snoop
     - one ``rxsnp`` flit, answered by one ``txrsp`` SnpResp with the
       snoop's txnid
   * - Configuration write
     - one ``rxreq`` flit with opcode 8, no answer

The data flit of a write goes out in the same cycle as its request or later.
Data flits leave in the order of their write requests, under ``txdat``
credits. The data buffer identifier of a write equals its txnid. No DBID
response is used, because the fabric's data credit guarantees a buffer. This
is a decision of the protocol subset. The fabric sends a write's Comp only
after it has taken the write's data flit. A write from a buffer entry uses the
entry's merged byte mask. It is a WriteNoSnpFull when that mask is full, and a
WriteNoSnpPtl otherwise. A write of a dirty sector from a bank is always a
WriteNoSnpFull. Snoop responses can leave in any order.

5.4 Transaction Identifiers
---------------------------

Write txnids 0x00 to 0x1F are the 32 entries of the outstanding-write table.
Read txnids 0x20 to 0x3F are the 32 entries of the read table. A txnid is
reused only after the Comp or the read data of its previous transaction has
arrived. An ``rxreq`` flit with another opcode, and an ``rxrsp`` or ``rxdat``
flit whose txnid is not outstanding, are dropped and recorded nowhere.

6 Configuration Register
========================

The cache has one configuration bit, which no port can read. It is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 48

   * - Field
     - Written by
     - Reset
     - Effect
   * - configured write-through
     - ``rxreq`` opcode 8, data bit 0
     - 0
     - 1 sets write-through mode. A change from 0 to 1 starts a forced drain of
       all slices. A change from 1 to 0 starts nothing.

The mode in effect is the OR of the configured bit and the power-down force.
A configuration write while the slices are off updates the bit and starts no
drain. The bit belongs to the fabric side of the configuration. It is
cleared by a ``clk_fabric`` reset, and it is kept through a ``clk_gpu`` reset
and a power cycle of the slices.

7 Slice Ports
=============

7.1 Port List
-------------

All slice ports run on the gated slice clock, and all outputs come from
registers. ``SADDR_W`` is 32 at 8 slices. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 9 54

   * - Group
     - Port
     - Dir
     - Width
     - Description
   * - clock
     - ``clk_gpu``
     - in
     - 1
     - gated slice clock
   * - reset
     - ``rst_n``
     - in
     - 1
     - active low, synchronous to ``clk_gpu``, from ``u_power_ctl``
   * - req
     - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * -
     - ``req_op``
     - in
     - 2
     - 0 load, 1 store, 2 release
   * -
     - ``req_addr``
     - in
     - SADDR_W
     - {tag, set, sector}
   * -
     - ``req_wdata``, ``req_wmask``
     - in
     - 256, 32
     - store data and byte mask
   * -
     - ``req_policy``
     - in
     - 1
     - 1 write-through
   * -
     - ``req_client``, ``req_id``
     - in
     - 2, 6
     - returned with load data, ``req_client`` names a release's source
   * - rsp
     - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - load data handshake
   * -
     - ``rsp_client``, ``rsp_id``
     - out
     - 2, 6
     - client and id of the load
   * -
     - ``rsp_rdata``, ``rsp_error``
     - out
     - 256, 1
     - load data, fill error
   * - mem
     - ``mem_valid``, ``mem_ready``
     - out, in
     - 1, 1
     - ordered channel handshake
   * -
     - ``mem_type``
     - out
     - 2
     - 0 read, 1 write, 2 marker
   * -
     - ``mem_addr``
     - out
     - SADDR_W
     - sector address of a read or write
   * -
     - ``mem_wdata``, ``mem_wmask``, ``mem_poison``
     - out
     - 256, 32, 1
     - write data, byte enables, poison
   * -
     - ``mem_clients``
     - out
     - 4
     - clients with a store in the write, one bit each
   * -
     - ``mem_tag``
     - out
     - 7
     - see section 7.2
   * - fill
     - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill handshake
   * -
     - ``fill_type``
     - in
     - 1
     - 0 fill data, 1 invalidate the clean sectors of a line
   * -
     - ``fill_tag``
     - in
     - 3
     - miss entry of fill data
   * -
     - ``fill_addr``
     - in
     - SADDR_W
     - line of an invalidation (sector bits ignored)
   * -
     - ``fill_rdata``, ``fill_error``
     - in
     - 256, 1
     - fill data, fill error
   * - ack
     - ``ack_valid``, ``ack_tag``, ``ack_error``
     - in
     - 1, 7, 1
     - write acknowledge with the ``mem_tag`` of the write
   * - ctl
     - ``ctl_wt_mode``
     - in
     - 1
     - mode in effect is write-through
   * -
     - ``ctl_drain``
     - in
     - 1
     - pulse, starts a forced drain
   * -
     - ``ctl_ready``
     - out
     - 1
     - tag invalidation after reset done
   * -
     - ``ctl_idle``
     - out
     - 1
     - pipeline, miss entries, defer queue, store retry register, buffer,
       response queue and memory channel empty, and no fill pending
   * -
     - ``ctl_inv_done``
     - out
     - 1
     - pulse, a snoop invalidation has taken effect
   * -
     - ``ctl_load_hold``
     - out
     - 1
     - the defer queue holds a load, the top grants the slice one more load
       of each client
   * -
     - ``ctl_client_hold``
     - out
     - 4
     - bit c: a response of client c has headed a full response queue for
       16 cycles without being taken, the top grants the slice no request of
       client c
   * - scan
     - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan control
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - slice chains, ``scan_out`` tied to 0 in the RTL

7.2 Encodings
-------------

The memory channel tags are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Entry
     - ``mem_tag``
     - Note
   * - read
     - {4'b0, entry[2:0]}
     - miss entry, returned in ``fill_tag``
   * - write from the buffer
     - {1'b1, entry[5:0]}
     - buffer entry, freed by its acknowledge
   * - write of a dirty bank sector
     - 7'b0
     - all bank writes carry this tag
   * - marker
     - {4'b0, source[2:0]}
     - source 0 to 3 is the client of a release, 4 is a forced drain

7.3 Rules
---------

The slice ports follow the rules below.

- Reads, writes and markers leave on ``mem_`` in the order the slice issues
  them. A marker follows the last write of its drain.
- Fill data and invalidations arrive on ``fill_`` in one order, which is the
  order in which the top took them.
- ``ack_`` has no ready. The slice takes an acknowledge in each cycle in which
  ``ack_valid`` is 1. Markers and reads get no acknowledge.
- After ``rst_n`` is released the slice clears its tags in 64 cycles, keeps
  ``req_ready`` and ``fill_ready`` at 0 meanwhile, and then raises
  ``ctl_ready``.
- A ``ctl_drain`` pulse is followed by exactly one marker with source 4.
- During reset ``req_ready``, ``rsp_valid``, ``mem_valid``, ``fill_ready``,
  ``ctl_ready``, ``ctl_idle``, ``ctl_inv_done``, ``ctl_load_hold`` and
  ``ctl_client_hold`` are 0. ``ctl_idle`` rises only after the tags are
  cleared.

7.4 Isolation
-------------

Each slice output passes a clamp in the top. While isolation is on,
``ctl_idle`` reads 1 and the other slice outputs read 0. While
``scan_mode`` is 1 isolation is off.

8 Colliding Requests
====================

The outcome wherever two requests meet on one address or resource is listed
below. Where it says that the order is free, either order is correct and the
testbench accepts both.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two clients to one sector
     - The slice's round-robin arbiter orders them, and the order is free.
       Each request sees the effect of every request ordered before it. A
       load returns the sector wholly before or wholly after each store.
   * - Store, then load, from one client to one sector
     - The load returns the stored bytes.
   * - Load, then store, from one client to one sector
     - The load returns the data from before the store.
   * - Load or second partial store behind a partial store to one sector
     - The read is held at the slice's first stage until the merged write is
       done, or takes the merged data by bypass. It never returns the old
       data.
   * - Partial store and a later request to the same bank
     - The later request waits one cycle for the merged write.
   * - Store and release of one client
     - Stores accepted before the release are covered. Whether a store
       accepted after the release is covered is free.
   * - Store of another client and a release
     - A store that reached a slice before the release reached that slice is
       covered. For a store arriving later, coverage is free.
   * - Two releases of one client
     - The second waits in the client's request register until the first has
       completed.
   * - Releases of different clients
     - They proceed independently, and the order of their responses is free.
   * - Load matching a live buffer entry
     - The load forces that entry to drain, and reads from the fabric after
       the write's Comp. It returns the written data, or ``rsp_error`` 1 when
       the write is acknowledged with an error.
   * - Request to a sector with a pending miss
     - A load or store waits until the fill has arrived.
   * - Request to a sector with a load that waits for response room
     - A later load of the same client returns the same data as the waiting
       load or newer data. A load of another client goes ahead. A store of
       the same client goes to the write-combining buffer alone and leaves
       the bank to the waiting loads, which return the data from before the
       store, and every later store to the sector does the same until they
       have read. A store of another client before that goes ahead, and the
       load can return the data from before or after it. A load after a
       store of its own client returns the stored data.
   * - Request to a sector with a deferred load of the same client
     - A load waits until the deferred load has been answered. A store waits
       at the slice's first stage until the deferred load has been looked
       up, and the deferred load is taken out of turn for it.
   * - Store when 64 buffer entries are live
     - The store waits until an entry has been freed by its acknowledge.
   * - Write and read to one sector at the fabric
     - A read is not issued while a write to the same sector is
       outstanding, and a second write waits for the first one's Comp. The
       read therefore returns the written data.
   * - Snoop and Comp of the matching write in one cycle
     - The Comp retires the entry first, and the snoop is handled as a miss.
   * - Snoop and an outstanding write to its line
     - The answer is write in flight.
   * - Snoop invalidation and a client access to the same line
     - The slice orders them at its first stage, and the order is free. An
       access before the invalidation sees the old clean sectors. A load
       after it misses and refetches. Dirty sectors are not invalidated.
   * - Fill and snoop invalidation to one line
     - They reach the slice in the order the top took them. An invalidation
       first marks the miss entry, so the fill returns data to the load and
       is not installed, or, when the load has no response room, is kept in
       the bank for the load alone. A fill first is installed and then
       invalidated, except while a waiting load holds it, which keeps the
       sector until it has read.
   * - Two snoops
     - Each gets one answer with its own txnid, and the order of the answers
       is free.
   * - Configuration switch during traffic
     - A store that a slice takes before the new mode reaches it follows the
       old mode, one after follows the new mode, and the boundary is free. A
       switch to write-through drains all slices, and stores to a sector
       that is still dirty keep it dirty until the drain writes it, unless a
       waiting load holds the sector, when its dirty bytes are written at
       once (previous row).
   * - Forced drain and release in one slice
     - Each gets its own marker, and their order is free.
   * - Power-down and client traffic
     - Requests accepted before ``req_ready`` falls are served. A release
       accepted then completes normally.

9 Resets
========

A reset of one domain has the effects listed below at each port group. In
each case a port accepts no transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port group
     - Reset of ``clk_gpu`` alone
     - Reset of ``clk_fabric`` alone
   * - Client ``req_ready``
     - 0 from the pin assertion until both domains have seen the reset end,
       and then until the power-up sequence of section 10 opens client
       traffic, at least 112 cycles after the reset
     - 0 once the reset is seen in ``clk_gpu``, until its end is seen there
   * - Client ``rsp_valid``
     - 0 from the pin assertion. Requests accepted before the reset are
       lost and get no response.
     - Responses continue. Waiting misses answer with ``rsp_error`` 1 once
       the reset has ended, and waiting releases answer with
       ``rsp_error`` 1. A waiting miss includes one whose fill read was still
       queued for the fabric, in the slice or in the top, during the reset.
       Only the reads queued or outstanding for the loads that the slices
       held when the reset came fail. A load accepted after the reset gets
       no ``rsp_error`` from it.
   * - Slices
     - Reset with the top. Lines, dirty data and buffer entries are lost,
       and the tags are cleared in 64 cycles after the reset ends.
     - Contents are kept. Outstanding writes are acknowledged with the error
       bit, and outstanding fills return with the error bit and are not
       installed.
   * - ``fabric_*_flitv`` (tx)
     - The link keeps running. Flits already handed to the link are sent,
       including the data of issued writes, and so is the request waiting in
       the link register. No other request starts until the reset ends.
     - 0 from the pin assertion. Nothing is sent until new credits arrive.
   * - ``fabric_*_lcrdv`` (rx)
     - No new credits until the reset ends. Flits arriving under earlier
       credits wait in the link.
     - 0 from the pin assertion. Credits are granted again after the reset
       ends.
   * - Outstanding writes and reads
     - Entries issued to the fabric, and the one waiting in the link
       register, survive until their Comp or data. The waiting request is
       sent during or after the reset. Snoops still match those writes, and
       their read data is discarded. Writes still in the slices or in the
       top's hold stages are dropped.
     - Outstanding writes complete at once with the error bit, and
       outstanding reads once the reset has ended.
   * - Snoops
     - Snoops wait in the link and are answered after the reset ends.
     - Snoops in progress are dropped, because the partner is reset too.
   * - ``pm_off_ack``
     - Kept at its level. A reset during power-down delays its rise until
       the writes and reads issued before the reset have ended (section 10).
     - Not changed by a reset of either domain alone. ``pm_off_ack`` is 1 from
       the end of power-down until power-up has opened client traffic, and
       0 otherwise.
   * - Configuration bit
     - Kept
     - Cleared to 0

A ``rst_gpu_n`` pulse that spans a single clock edge can be sampled low by
some client synchronizers and not by others. It then resets nothing. The ports
of the clients that sampled it have ``req_ready`` and ``rsp_valid`` at 0 for up
to three cycles, and no transfer is lost. A pulse that every synchronizer
samples is a reset as above, and lasts two cycles at least inside the design.
A ``rst_fabric_n`` pulse that no ``clk_fabric`` edge samples resets nothing.

After a reset ends, the first request offered in the first cycle in which
``req_ready`` is 1 is accepted and served normally. A request to a slice that
is still clearing its tags waits in the crossbar until the 64-cycle clear is
done. After a ``clk_fabric`` reset, a request to a slice also waits in the
crossbar while the reads that the slice held at the reset are still being
failed, for at least 4 ``clk_gpu`` cycles after the end of the reset is seen
in ``clk_gpu``, and longer while older entries drain from the slice's memory
channel. The first flit that the fabric sends under a new credit is taken
normally.

A reset of both domains together starts in the state that ``pm_off_req``
gives. While both domains are in reset, ``pm_off_ack`` follows
``pm_off_req``. With ``pm_off_req`` at 1 the slices stay off and ``pm_off_ack`` rises,
and with it at 0 the slices are on and empty.

10 Power-Down and Power-Up
==========================

The power-down sequence, seen at the ports, is listed below. Counts are in
``clk_gpu`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Seen at the ports
   * - 1
     - ``pm_off_req`` rises and is synchronized
     -
   * - 2
     - client traffic stops
     - all ``req_ready`` outputs are 0
   * - 3
     - write-through is forced
     - stores already accepted follow write-through
   * - 4
     - each slice drains its buffer and dirty sectors
     - writes on ``txreq`` and ``txdat``
   * - 5
     - wait for all markers and all Comps
     -
   * - 6
     - wait for all slices idle, the read table empty and the return paths
       empty
     - outstanding loads are answered, and a client that holds
       ``rsp_ready`` at 0 delays power-down
   * - 7
     - slice clocks stop, then isolation rises
     -
   * - 8
     - ``pm_off_ack`` rises
     - the regulator can switch VDD_GFX off

While the slices are off, all ``req_ready`` outputs are 0, snoops are
answered no copy at once, and configuration writes update the configured bit.
The power-up sequence is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Seen at the ports
   * - 1
     - ``pm_off_req`` falls and is synchronized
     - VDD_GFX must be up before this
   * - 2
     - slice clocks start with the slice resets held for 16 cycles
     -
   * - 3
     - slice resets released, then a wait of 96 cycles that covers the
       64-cycle tag invalidation
     -
   * - 4
     - isolation falls, then the ``ctl_ready`` bits are checked and waited for
     -
   * - 5
     - the write-through force is removed
     - the configured bit alone sets the mode
   * - 6
     - client traffic opens
     - ``req_ready`` can be 1, at least 112 cycles after step 2
   * - 7
     - ``pm_off_ack`` falls last
     - a new power-down can be asked for

A reset of one domain alone taken while the slices are off or powering up
keeps ``pm_off_ack`` at 1. One taken while they are off also keeps isolation on and
the slice clocks off, and power-up then starts only when ``pm_off_req`` is 0.

A ``clk_gpu`` reset alone taken during power-down, before ``pm_off_ack``
rises, stops the slice clocks and raises isolation at once. The writes and
reads already issued to the fabric, and the request waiting in the link
register, survive it (section 9). ``pm_off_ack`` rises only after each of
them has its Comp or data. No request is sent on ``txreq`` after
``pm_off_ack`` rises, and snoops that meet one of these writes before then
are answered write in flight. A reset of both domains with ``pm_off_req`` at
1 raises ``pm_off_ack`` without this wait, because the fabric reset ends
every outstanding transaction.
