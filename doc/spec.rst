========================
Siargao-L2 Specification
========================

1 Design
========

Siargao-L2 is the 256 KB second-level cache and release engine of the graphics
core of an integrated-graphics SoC, built in ASAP7 for 1.35 GHz. Eight slices
hold the lines, interleaved on address bits [9:7] at 128-byte line granularity.
The top level holds the client crossbar, the release engine with its
outstanding-write table, the fabric link, power control and the isolation
clamps.

Four GPU clients reach the slices through the crossbar. Write-back stores are
kept in the data banks, and write-through stores merge in a write-combining
buffer in each slice. The release engine drains both paths in order to the
coherent fabric when a client issues a release, or when a configuration packet
switches the whole cache to write-through. A release returns only after the
writes that it covers have been acknowledged by the fabric. A snoop that hits a
write still in flight is answered from the outstanding-write table. The fabric
link is a credit-based subset of AMBA CHI.

The design has two levels, which are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 20 22 10

   * - Level
     - Module
     - Instances
     - Clocks
     - Modes
     - Supply
   * - Top
     - ``siargao_l2``
     - 1
     - ``clk_gpu``, ``clk_fabric``
     - ``func``, ``slices_off``, ``scan_shift``
     - VDD_SOC
   * - Slice partition
     - ``l2_slice``
     - 8 (``g_slice[i].u_slice``)
     - ``clk_gpu`` through one clock gate per slice
     - ``func``, ``scan_shift``
     - VDD_GFX

The sizing parameter ``NUM_SLICES`` is 8 by default. The slice select is a
field of address bits, so 4 is the only other legal value. At 4 slices the tag
grows to 25 bits, and the 25th bit is held in a 64-entry flop column beside the
tag macros, because no 64x29 macro exists. At 4 slices, ``make slices4`` runs
the testbench on five cases: ``top_address_bit`` (address bit 39 reaches the
fabric, and two sectors that differ only in it stay apart), one random run,
``fabric_reset_glitch`` (``rst_fabric_n`` pulses that no ``clk_fabric`` edge
samples), ``parked_load_failed_write`` (a load parked on a buffer write that
fails, at its Comp or in a fabric reset, answers with ``rsp_error``) and
``stray_comps`` (Comps whose txnid is not outstanding are dropped).
Synthesis, layout and sign-off run at 8 slices only.

The targets of the design are those of the Siargao-L2 Block Implementation
Specification, section Targets, and are listed below. Timing figures hold at
the slow corner (SS, 0.63 V, 100 C).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - GPU clock
     - ``clk_gpu`` at 1.35 GHz (740.7 ps)
   * - Fabric clock
     - ``clk_fabric`` at 1.0 GHz, asynchronous to ``clk_gpu``
   * - Throughput
     - one 32-byte access per slice and cycle without bank conflict, and
       128 bytes per cycle across the four client ports
   * - Drain rate
     - one sector per ``clk_fabric`` cycle
   * - Load hit latency
     - at most 12 ``clk_gpu`` cycles, client port to client port, without
       contention
   * - Snoop match and ack merge
     - one ``clk_gpu`` cycle from the snoop register
   * - Setup uncertainty
     - 22 ps (``clk_gpu``) and 30 ps (``clk_fabric``)
   * - Hold uncertainty
     - 8 ps
   * - Port budget (input and output delay)
     - 300 ps on client ports, 500 ps on fabric and power-manager ports
   * - Static IR drop
     - at most 3% on each of VDD_GFX, VDD_SOC and VSS at 1.25 times peak
       power
   * - SLVT share
     - at most 32% of cells
   * - Slice utilization
     - 63%
   * - Plain channels between slices
     - at most 12 um

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 18 44

   * - Clock
     - Frequency
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``clk_gpu``
     - 1.35 GHz
     - 740.7 ps
     - 22 ps / 8 ps
     - crossbar, release engine, GPU side of power control, slices (through
       one clock gate per slice)
   * - ``clk_fabric``
     - 1.0 GHz
     - 1000 ps
     - 30 ps / 8 ps
     - fabric link layer, power-manager interface

Crossings between the clocks go through a two-flop synchronizer or an
asynchronous FIFO with Gray-coded pointers, each behind a wrapper. The slice
clock gates sit in the spine on VDD_SOC and have a test enable.

2.2 Resets
----------

Each clock has its own active-low reset pin (``rst_gpu_n``, ``rst_fabric_n``).
Assertion at the pin is asynchronous, and the release passes through a
synchronizer built from plain flops in the domain of the pin. All flops have
a synchronous reset taken from the synchronized reset, because the kit has no
scan flop with an asynchronous reset. The handshake outputs of each
interface, except ``pm_off_ack``, are forced inactive directly by the raw
reset pin, so that no port accepts a transfer during the edges that the
synchronous reset needs to act.

Each client port samples ``rst_gpu_n`` in a synchronizer of its own, beside
the port, and holds its handshakes off for one cycle after the second stage.
The GPU domain's reset is a register that falls only when the second stages of
every client synchronizer are low, one edge after them, so the logic takes the
reset at the fourth edge after the pin falls. It stays low for two cycles at
least, because each slice takes its reset one cycle after the top, and it rises
one edge after the first second stage rises once those two cycles are over. A
pin pulse that some first stages miss therefore resets nothing, and no port is
open while the logic behind it takes the reset.

A reset of ``clk_gpu`` alone clears the crossbar, the slices and the release
sequencing, and leaves the link layer running. Entries of the outstanding-write
table and the read table survive it until their responses arrive, the one
whose request still waits in the link register too. Their transaction
identifiers are therefore not reused early, snoops still match those writes,
and their read data is discarded. The request in the link register is sent
during or after the reset, so a snoop that found its write in flight was
answered truly.

A reset of ``clk_fabric`` alone is taken to reset the fabric partner as well.
It restarts the link credits, and all outstanding transactions, waiting
releases and waiting misses complete with the error bit set. After a reset of
either domain, a port stays not ready until both domains have seen the reset
end. The behaviour at each port is given in the Siargao-L2 Interface
Specification, section 9.

2.3 Modes
---------

The three modes are timed at both levels wherever they exist. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Condition
   * - ``func``
     - both clocks run, slice clocks enabled, isolation off
   * - ``slices_off``
     - ``clk_gpu`` and ``clk_fabric`` run in the top, all slice clock gates are
       off and all isolation clamps are on
   * - ``scan_shift``
     - both clocks at 100 MHz (10 ns), ``scan_en`` and ``scan_mode`` at 1,
       clock gates pass the clock, isolation held off

Isolation is held off while ``scan_mode`` is 1. The isolation enable is itself
a scan flop and would otherwise clamp the slice chains during shift.

3 Address Map
=============

Addresses are 40-bit byte addresses. A line is 128 bytes and holds four
32-byte sectors. A client access covers one sector, and the byte mask
selects the bytes of a store. The fields are listed below for both legal
slice counts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - 8 slices
     - 4 slices
   * - Byte in sector (ignored)
     - [4:0]
     - [4:0]
   * - Sector (selects the bank)
     - [6:5]
     - [6:5]
   * - Slice
     - [9:7]
     - [8:7]
   * - Set
     - [15:10]
     - [14:9]
   * - Tag
     - [39:16] (24 bits)
     - [39:15] (25 bits)

The top strips the slice bits on the way into a slice and inserts them again
on the way out. A slice works on the slice-local sector address ``saddr``,
which is {tag, set, sector} and is 32 bits wide at 8 slices. Fabric addresses
are full 40-bit addresses with bits [4:0] at zero.

4 Slice
=======

A slice accepts one 32-byte access per cycle without bank conflict, that is,
without a request that meets a partial store's merged write in the same bank.
Each slice is 32 KB, organized as 4 ways of 64 sets of 128-byte lines.

4.1 Memories
------------

The slice memories sit behind wrapper modules and are listed below. The kit
ships no usable simulation model for ``fakeram7_64x28`` or
``fakeregfile_64x64``, and its ``fakeram_256x128`` model merges writes into the
old contents. The project keeps a corrected model of each.

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 16 26

   * - Function
     - Macro
     - Count
     - Size (um)
     - Word
   * - Tag, one macro per way
     - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.0
     - tag 24, state 2, policy 1, parity 1
   * - Data bank b holds sector b, two macros per bank
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - entry {set, way}, 128 bits
   * - Write-combining data
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 64 bits of the 256-bit sector
   * - Write-combining mask
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - byte mask 32, byte parity 32
   * - Dirty sector owners, one row a set
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 4 client bits for each of the 16 sectors

Macro reads are synchronous. The address is taken at one edge and the data
is valid after it. Read data is captured in the following cycle. The read
output is unknown after an edge without enable. The data banks have no write
mask, and the register files have a per-bit write mask.

The sector valid and dirty bits (4 ways x 64 sets x 4 sectors x 2) and the
pseudo-LRU state are flops. The write-combining buffer holds 64 sector entries
and matches their addresses in flops, beside the clients with a store in each
entry. A store that leaves a sector dirty sets its client's bit in the owner
register file, and one that makes a clean sector dirty clears the other
three. A write-back, eviction or drain walk reads the sector's four bits at
S1, and the write carries them on ``mem_clients``, as a buffer write carries
its entry's clients. The 8 miss entries, the 12-entry defer
queue of loads and the one-entry store retry register are flops.

4.2 Pipeline
------------

The request register of the top's slice arbiter feeds the slice's two-entry
request buffer, and S0 takes the client request from the buffer's head, a
register, so that the slice's request ports reach registers only. The buffer
registers its ready and takes one request a cycle. The stages are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - arbitration between fills, the miss entries, the buffer drain, the
       drain walker, the store retry, deferred loads and the client request,
       bank reservation, tag and sector-bit address
   * - S1
     - tag read of all four ways, 4-way compare, hit, way select and bank
       address driven straight into the bank macro's input register,
       sector-bit read, buffer and miss-entry address match
   * - S2
     - bank read, or bank write of a full sector
   * - S3
     - merge of a partial store into the read data, bypass to a load of the
       same sector
   * - S4
     - bank write of the merged sector, read data register and response
       queue

S0 grants its sources in the order below, highest first.

1. Fill data or snoop invalidation
2. Victim read of a miss entry
3. Fill read of a miss entry
4. Buffer drain
5. Drain-walker op
6. Release or forced drain marker
7. Store retry
8. Forced drain trigger
9. Load replay of a filled miss entry
10. Deferred load
11. Client request

A fill read, buffer drain, walker op or marker is granted only when a
memory-channel entry is free, and a replay only when a response entry is
free, so a source that waits for room leaves S0 to the sources below it. A
data fill, a deferred load and a client load need no response room
(section 4.4). Victim reads and
the store retry are the exception and hold every later source while they wait
for room, because a full store to the new line could otherwise overwrite a
victim sector in its bank.

The throughput of 32 bytes per cycle holds for loads and full-sector stores. A
partial store is a read-modify-write of one bank, reserved at S0, and holds its
bank for one extra cycle.

Any bank read of a sector that enters while a partial store to the same sector
is between S1 and S4 is held at S0 until the merged write is done, or takes
the merged bypass. This covers loads, drain-walker reads, victim reads and the
read of a second partial store. No read returns the old data of a sector that
a partial store is merging.

A load is not held behind a load of the same sector in S1, so loads of one
hitting sector are taken at one per cycle. A load that misses in S1, and a
store that allocates a new line in S1, retake the operation behind them at S0
when it is in the same set. A retaken load then meets the miss in S2 or its
miss entry, so a second load of a missing sector allocates no second miss
entry.

4.3 Store Rules
---------------

A store never sends a fill read. The rules below decide where a store goes.

- A write-back store that hits goes to the bank. It marks the sector dirty if
  it is a full-sector store or if the sector is already dirty.
- A partial write-back store that hits a clean sector updates the bank, leaves
  the sector clean and also merges into the write-combining buffer. Only the
  written bytes then reach the fabric, and bytes that other agents wrote are
  not overwritten.
- A full-sector write-back store that misses allocates the sector as valid
  and dirty without a fill. A partial write-back store that misses merges into
  the buffer, as a write-through store does.
- A full-sector write-back store that misses over a victim with dirty
  sectors goes from S2 into the store retry register, and the requests,
  replays and forced drain trigger behind it at S0 are taken again. The
  victim's dirty sectors are written on the memory channel first, each read
  from its bank and marked clean. The store then passes S0 again, finds a
  clean victim and allocates. No later request passes it, and no load is
  taken while it waits.
- A write-through store that hits a clean sector updates it and merges into
  the buffer. One that hits a dirty sector updates it and leaves it dirty with
  no buffer entry, so that the dirty bytes leave together. One that misses
  merges into the buffer only.
- A store that matches a live buffer entry merges into it, whatever its
  policy. A full-sector write-back store that misses and matches a live entry
  does both. It allocates the sector dirty and merges into the entry. An entry
  closes to merges when its drain read is issued, and a store to a closed
  entry allocates a new entry.
- While the mode in effect is write-through, all stores follow the
  write-through rules, whatever their page policy bit.

4.4 Miss Rules
--------------

Misses use 8 miss entries, matched in flops, which serve loads only.

- A load that hits with response room returns the sector.
- A load that misses allocates a miss entry and sends a fill read on the
  memory channel. The dirty sectors of a victim leave on the memory channel
  before the fill read of the new line.
- A load needs no response room. One that hits without room takes a miss
  entry that is filled at once, which locks the sector's way and replays the
  load through S0 once there is room. The load's data stays in the bank
  until then.
- A data fill never waits for response room. With room it answers its load.
  Without room it installs the sector and keeps its miss entry, which replays
  the load through S0 once there is room. A fill that a snoop invalidation
  marked is also installed when it has no room, for its load alone, and its
  entry drops the sector (below). A replay that misses allocates a miss entry
  again as a load miss.
- A load whose sector matches a miss entry still waiting for its fill waits
  at S0 until the fill has arrived. One whose sector matches an entry that
  drops its sector (below) waits until that entry has been answered, and one
  that matches a deferred load of its own client and sector waits for that
  load, so that no load of a client returns older data than an earlier one.
  A load passes a filled entry of another client, whose order against it is
  free and whose sector is in the bank. A load that meets a filled entry of
  its own client freezes that entry, so that no store changes the sector in
  the bank while the entry holds it, and then reads the sector, or takes a
  filled entry of its own without room. The freeze ends with the entry.
- A store whose sector matches a miss entry still waiting for its fill waits
  at S0 until the fill has arrived, because the fill would install older data
  over it. It also waits for a deferred load of its own client and sector.
- A store whose sector matches a filled entry of its own client, or a frozen
  or dropping entry of any client, is diverted. A failed fill holds no data
  and diverts nothing.
  It merges into the write-combining buffer as a write-through store and
  leaves the bank as it is, so the bank keeps the data that the entry's load
  returns. If the sector is dirty, it is first written on the memory channel
  with its owners, as the drain walker would write it, and turns clean, so
  no older bytes follow the buffer's write. The diverted store reserves that
  memory-channel entry from S1 and needs two free entries at S0, and S0
  counts that reservation beside its own. Every filled entry of the sector is
  marked to drop it. The last of them to replay reads the sector and then
  clears its valid bit unless the sector is dirty, so later loads miss and
  read the stored data from the buffer's write or the fabric. Entries that
  hold data of one set, way and sector hold the same sector. A store waits
  while a replay of its sector is between S0 and S2.
- A store whose sector matches a filled entry of another client goes ahead,
  because the order between clients is free, and that load then returns the
  stored data.
- A load that misses the banks and matches a live buffer entry parks in a miss
  entry, forces the buffer to drain up to that entry, and sends its read only
  after that write has been acknowledged. A buffer write acknowledged with an
  error marks the miss entries of its sector, and their fills return the
  error to the load and are not installed. The mark is needed because the
  read can reach the top after the failed write has retired there.
- A fill that arrives with an error returns the error to the load, directly
  or through its replay, and is not installed.

Filled entries wait for their own client's response room, and a client that
holds ``rsp_ready`` at 0 keeps the response queue full. So that such a
client cannot take every entry, each client that holds no entry keeps one
free for itself: a client with an entry takes another only while more
entries are free than there are other clients with none. One client thus
holds at most five entries while the other three hold none. A client also
holds entries of at most one line in each set, so that every client keeps a
way of every set. S0 admits a load when an entry and a way of its set are
free at all, counting loads in S1 and S2. It decides there, with the same
count, whether the load's client may take an entry under the two rules, and
carries the answer to S2. A load that needs an entry at S2, a miss or a hit
without room, and may not take one, allocates no line and goes into the
defer queue from S2, so that hits with room never wait for the rules. Only
when the defer queue is full does such a load take its entry. A load in S2 that takes an entry
counts for the set rule, and one in S1 that misses or has no response room
retakes the request behind it at S0 when that is in the same set. A load of
the client whose response heads a full response queue waits for room, is
deferred after 16 cycles, and is offered from the queue only when there is
room. A full-sector write-back store that misses where every way of its set
is locked merges into the buffer as a write-through store.

A load that has lacked a free miss entry or a free way in its set, or
response room as the client at the head of the response queue, for 16
cycles, or waited as long for an entry that drops its sector, leaves S0 for
the defer queue (address, client and id) without a pipeline slot. While the queue holds a load, later loads that cannot go, or
that match a deferred load of their own client and sector, move there at
once, and the slice asserts ``ctl_load_hold``. The top then grants the slice
one more load of each client, so that a client with one load there still
reaches its later requests. The queue's 12 entries hold every load that can
still arrive: one at S0, one behind it in the request buffer, three in the
top's request stage and far register, three granted while the hold passes
its two registers, and one of each client. A load that S2 sends there takes
a free entry first, and S0 waits a cycle for it. The queue offers S0 its oldest
load of a client that may take a miss entry, chosen a cycle ahead, and
closes up behind a load in the cycle after it leaves. A load passes S0 when
a miss entry and a way of its set are free for its client with one more to
spare, no entry that would hold it matches its sector and no load of its
set is in S1 or S2. A store at S0 that waits for a deferred load of its own
client and sector has that load offered first, and the load then takes any
free entry and any way not locked, because the store holds every later
request of the slice.

4.5 Write-Combining Buffer and Drains
-------------------------------------

The buffer drains in allocation order. It drains its oldest entries whenever
more than 48 of its 64 entries are live. A buffer entry whose stored parity
does not match when it is drained leaves as a poisoned write.

A release or a forced drain (``ctl_drain``) drains the buffer in allocation
order, then writes the dirty sectors through the drain walker, and then puts
a done marker on the memory channel behind the last write. A dirty sector
becomes clean when its write is issued.

4.6 Snoop Invalidation
----------------------

A snoop invalidation arrives on the fill port and passes S0 like a fill. It
clears the valid bits of the clean sectors of its line and leaves dirty
sectors in place, because dirty data becomes visible to other agents at a
release. A miss entry pending on that line is marked. Its fill then returns
data to the waiting load but is not installed. A sector that a filled entry
holds for its replay stays valid, and the entry is marked to drop it when it
replays. The slice pulses ``ctl_inv_done`` when the invalidation has taken
effect.

4.7 Slice Ports
---------------

Slice outputs are registered. The slice ports, by prefix, are ``req_``
(request in, with ready), ``rsp_`` (load data out), ``mem_`` (one ordered
channel out for fill reads, sector writes and release-done markers),
``fill_`` (fill data and snoop invalidations in), ``ack_`` (write acknowledge
in, with the write tag), ``ctl_`` (mode, drain, ready, idle, invalidation done and
request holds) and ``scan_``. They are defined in the Siargao-L2 Interface
Specification, section 7.

``ctl_idle`` is 1 only when the pipeline, the miss entries, the defer queue,
the store retry register, the buffer, the response queue and the memory
channel are empty and no fill is pending. ``ctl_ready`` rises when the
64-cycle tag invalidation after reset is done.

``ctl_load_hold`` is 1 while the defer queue holds a load.
``ctl_client_hold[c]`` is 1 while a response of client c has headed a full
response queue for 16 cycles without being taken, which is longer than the
top's return merge makes a slice wait for its turn.

5 Top Units
===========

The top units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``u_xbar_req``
     - client port registers, request broadcast along the spine, one 4-to-1
       round-robin arbiter at each slice that follows the slice's request
       holds
   * - ``u_xbar_rsp``
     - a return stage beside each slice, a merge register for each client in
       each half, and the client output register, so that exactly two
       registers stand between any slice and the client output register
   * - ``u_release``
     - fabric request sequencer for the memory channels of both halves,
       32-entry outstanding-write table, read table, snoop match and ack
       merge, release completion, write-through mode
   * - ``u_fabric_link``
     - CHI link layer on ``clk_fabric``, credits, asynchronous FIFOs with
       Gray pointers, configuration decode
   * - ``u_power_ctl``
     - power-manager handshake, power-down and power-up sequences, eight slice
       clock gates, slice resets, isolation enable
   * - ``u_iso``
     - AND clamps (outputs that rest at 0) and OR clamps (outputs that rest at
       1) on all slice outputs, in the spine beside each slice

The crossbar keeps the requests of one client to one slice in order. Responses
of one client can return in any order, also from one slice. A client has at
most one release outstanding, and a second one waits in its request register
until the first has completed.

Each slice arbiter registers the slice's ``ctl_load_hold`` and
``ctl_client_hold`` once more. While ``ctl_load_hold`` is 1 it grants the slice
one more load of each client and then no load of that client until the hold
falls, and stores and releases still go in. While ``ctl_client_hold[c]`` is 1
it grants the slice no request of client c. Each slice takes a release
separately, so a release of a held client waits for that slice alone. After a
fabric reset the arbiter also grants a slice nothing while the release engine
is still failing the reads that the slice held at the reset (Siargao-L2
Interface Specification, section 9).

The spine is split into two halves. The west half holds the slices of the two
western columns (0, 1, 4 and 5), and the east half those of the two eastern
columns (2, 3, 6 and 7). The return paths and the memory channels are merged
within each half, so that one bus per client and one memory channel per half
run along the spine instead of one per slice.

Each client takes the four slices of a half through a 4-to-1 round-robin merge
into a register in that half. The client output register then takes the two
half registers, the release answers and the answers to the reserved operation
through a second 4-to-1 round-robin merge. The return stage beside each slice
gives the slice a registered ``rsp_ready``.

The memory channel merge of a half grants one of its four slices a cycle ahead,
so that ``mem_ready`` comes from a register. It passes the granted entry to the
release engine through one register without a ready, and that register loads
the slice's held entry in the engine directly. The engine keeps one held entry
for each slice, and a merge grants a slice only while that slice's held entry
is free, which the engine reports back with one credit per slice in the cycle
after the entry leaves. A slice therefore passes at most one entry every five
cycles, and four or more slices together keep up with one sector per fabric
cycle. The merges keep the order of each slice's channel, so a slice's reads,
writes and markers reach the engine in the order that the slice issued them.

Fills and snoop invalidations reach each slice through a one-entry stage
beside it. The stage's ready to the release engine is a register that shows
the stage empty, so a slice takes at most one fill every two cycles. The
link's read data FIFO holds four flits, since fills have no rate target. Its
write request and write data FIFOs hold eight, for the drain rate.

The release engine takes the held entries of the slices in turn and keeps the
order of each channel. The outstanding-write table has 32 entries and the
read table 32 entries, and their indices are the transaction identifiers on
the fabric. At most one write per sector is outstanding. A second write to the
same sector, and a read that matches an outstanding write, wait at the head of
their slice's memory channel until that write is acknowledged.

The isolation clamps are kit AND2 and OR2 cells behind wrappers, one cell per
bit, and are kept through synthesis. ``ctl_idle`` has an OR clamp and rests
at 1. The other slice outputs have AND clamps and rest at 0, so
``ctl_load_hold`` and ``ctl_client_hold`` hold no request while a slice is off,
when none reaches it.

6 Release and Snoop Protocol
============================

6.1 Release
-----------

A release from a client is broadcast to all slices behind that client's
earlier requests. Each slice drains its buffer entries in order and its dirty
sectors, and then puts a done marker on its memory channel behind its last
write. The top returns the release when the markers of all slices have entered
the outstanding-write table and all entries allocated before them have been
acknowledged. The release returns with the error bit if any covered write was
poisoned or was acknowledged with an error, charged to clients as the
Siargao-L2 Interface Specification, section 4.3, gives.

6.2 Writes and Reads at the Fabric
----------------------------------

A slice's reads and writes leave on one ordered channel. At most one write per
sector is outstanding. A read that matches an outstanding write is held
until that write is acknowledged, and a second write to the same sector waits
for the first. The write data follows its request on the data channel in
request order, under the data channel's credits, with the data buffer
identifier equal to the transaction identifier. This is a decision of the
protocol subset. The fabric's data credit guarantees a buffer, so no write
waits for permission and the top needs no buffer for write data. The fabric's
Comp response is the write acknowledge.

6.3 Snoops
----------

A snoop is registered and is matched against the outstanding-write table in
the next cycle, together with the acks of that cycle, because the match cannot
be pipelined without reordering acks. An ack in the same cycle retires its
entry before the match. The line addresses are compared as the snoop enters its
register, against the entries valid then, because an entry's address does not
change while it is valid. The entry allocated in that cycle is compared in the
link register during the match. The valid and failed bits and the acks are
taken in the match cycle. The outcome is decided as follows.

- A snoop that matches an outstanding write answers that the write is in
  flight.
- An invalidating snoop that misses while the slices are on sends an
  invalidation to the line's slice on its fill port, and answers no copy after
  that slice's ``ctl_inv_done``.
- A non-invalidating snoop that misses, and any snoop while the slices are
  off, answers no copy at once.

Dirty sectors in the banks are not snooped and become visible at a release.

6.4 Write-Through Mode
----------------------

A configuration write on the fabric request channel sets the configured
write-through bit. Switching it to 1 starts a forced drain of all slices. The
configured bit and the power-down force are separate bits, and the mode in
effect is their OR. A write-through mode set by a configuration write
therefore survives a power cycle.

6.5 Protocol Model
------------------

The release, snoop and ack protocol is checked by two Murphi models run by
``make model``. One covers the messages between slices, top and fabric at the
smallest size at which requests collide. The other covers the
outstanding-write pipeline cycle by cycle, with its tables and only the stalls
and bypasses given in this document. Their findings, the decisions they forced
and what each model leaves out are recorded in this section once the models
have run. Each counterexample becomes a testbench case.

7 Power-Down and Power-Up
=========================

The slices are on VDD_GFX, which the SoC's external regulator switches off.
The top stays on VDD_SOC. ``u_power_ctl`` runs both sequences from the
four-phase ``pm_off_req`` and ``pm_off_ack`` handshake. The steps of
power-down are listed below in order.

1. Stop client traffic by holding all ``req_ready`` outputs low.
2. Force write-through mode.
3. Start a forced drain of all slices.
4. Wait for all done markers and write acknowledges.
5. Wait until all slices report ``ctl_idle``, the read table is empty and
   the return paths are empty, so that no load is still outstanding.
6. Stop the slice clocks.
7. Raise isolation.
8. Assert ``pm_off_ack``.

While the slices are off, snoops are answered with no copy. Power-up starts
when ``pm_off_req`` falls, and its steps are listed below.

1. Start the slice clocks with the slice resets held.
2. Release the slice resets after a fixed count.
3. Wait a fixed count that covers the 64-cycle tag invalidation.
4. Release isolation.
5. Check the ``ctl_ready`` bits of the slices, which are visible only now.
6. Remove the write-through force.
7. Open client traffic.
8. Drop ``pm_off_ack`` last.

A reset of either domain taken while the slices are off keeps ``pm_off_ack``
high, isolation on and the slice clocks off. Power-up then starts only from
``pm_off_req`` low. The counts and the behaviour at the ports are given in the
Siargao-L2 Interface Specification, section 10.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle with its long side east-west, and it is fixed
at RTL freeze. Client ports sit on the south edge. The fabric and
power-manager ports sit on the east edge, south of the keep-out, and the scan
ports on the west edge. The first sizes below assume a slice of 29,000 um2 at
63% utilization (cells, taps and macros over the core). They are revised after
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Region
     - Placement
     - First size (um)
   * - North slice row
     - slices 0 to 3, orientation R0, port edge facing south
     - 4 x (153 x 189)
   * - South slice row
     - slices 4 to 7, mirrored (MX), port edge facing north
     - 4 x (153 x 189)
   * - Spine
     - between the rows, crossbar, clamps, slice clock gates
     - 648 x 95
   * - East column
     - release engine, fabric link, power control
     - 50 x 466
   * - Keep-out
     - northeast corner of the die, no cells and no signal wires on M1 to
       M7, for the SoC's droop monitor and its sense lines
     - 40 x 40
   * - Plain channels
     - between neighbouring slices in a row, no cells
     - 12
   * - Die
     -
     - about 710 x 475

The sizes are derived as follows.

- A slice row is 4 x 153 um of slices and 3 x 12 um of channels, which gives
  648 um, and this is also the spine length.
- The die width is 648 um of rows and 50 um of east column with about 6 um of
  core margin on each side, which gives 710 um. A 3:2 outline then has a height
  of 473 um, and the rows and spine take 2 x 189 + 95 = 473 um.
- The slice area is 153 x 189 = 28,900 um2. Its 18 macros take 12,990 um2
  (45%). At 63% utilization about 5,220 um2 remain for about 36,000 cells and
  their taps, which is about 0.15 um2 per cell. The first synthesis confirms
  or revises this figure.
- The keep-out takes the top 40 um of the east column. The east-edge pins and
  the east column logic lie in the lower 435 um.

8.2 Spine Height
----------------

The spine height comes from its wires. They run east-west on M2, M4 and M6.
The track supply is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layer
     - Track pitch
     - Tracks per um
   * - M2
     - 7 tracks per 0.27 um row
     - 25.9
   * - M4
     - 48 nm
     - 20.8
   * - M6
     - 64 nm
     - 15.6
   * - Total
     -
     - 62.3

At the middle of the spine the request broadcast carries 4 x 340 wires, the
return paths 4 x 270, the fill path 270, and the memory channels 340 each.
With one memory channel this is about 3,050 wires, which at 55% track use
needs about 89 um, and 95 um leaves room for the M2 rails. Note that the
memory channels of the four western slices (0, 1, 4 and 5) all cross the
middle on their way to the east column. Counted in full they add 1,020 wires,
for about 4,070, which is 69% of the tracks of a 95 um spine. The spine height
is therefore checked against the routing congestion of the first top
floorplan.

That check failed. The synthesized top carries about 6,200 wires across the
middle of the spine, because every slice keeps its own return path and memory
channel as far as the client registers and the east column. A 95 um spine
overflowed at global routing, and the spine was raised to 190 um, which needs
a die of 888.6 x 592.4 um to keep the 3:2 outline (run 006). The Siargao-L2
Top Floorplan, sections 1 and 3, derives these sizes.

The return paths and memory channels are now merged by halves (section 5).
Across the middle of the spine this leaves, besides the request broadcast,
one 263-bit return bus per client from the far half and one 330-bit memory
channel from the west half, where every slice's return bus and each western
memory channel crossed before. That takes about 2,000 wires off the middle.

Client wires reach the spine on M7 over the south row, which the slices leave
free. About 2,500 client wires fit in the roughly 9,000 M7 tracks over that
row.

8.3 Pins
--------

The pin counts per edge are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Edge
     - Ports
     - Pins
     - Length available
   * - South
     - four client ports, ``clk_gpu``, ``rst_gpu_n``
     - 2,426
     - 710 um (0.29 um per pin)
   * - East
     - seven fabric channels, ``pm_off_req``, ``pm_off_ack``,
       ``clk_fabric``, ``rst_fabric_n``
     - 733
     - 435 um below the keep-out (0.59 um per pin)
   * - West
     - scan ports
     - 142
     - 475 um

8.4 Slice Floorplan
-------------------

Inside a slice, the tag arrays, the buffer register files and the request
pipeline lie along the port edge. The eight bank macros stand in four columns
of two, two columns at each side edge. A column is 2 x 84 = 168 um high and
leaves 21 um of the 189 um height free. The four columns are 66.9 um wide
together, which leaves about 86 um in the middle for the logic, the five
buffer register files (5 x 8.36 = 41.8 um wide, 28 um high), the tag column
and the owner register file, which stands east of the tag column.
Every bank and register-file pin edge (M4, on one long side) faces a channel
that leads to the logic.

The tag macros have their pins on a 6 um short side, so they are stacked in a
column 24 um high with that side facing the compare logic. SRAM clock pins are
clocked ahead of the registers that feed them, so that the 50 ps hold at the
macro inputs is met by skew rather than by buffer chains.

9 Power
=======

The rails and their grids are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Rail
     - Region
     - Grid
   * - VDD_GFX
     - slices
     - slice grid on M1 to M6 with supply pins on M6, fed from the top grid
       on M8 and M9 through M7, bumps at 50 um pitch over the slices
   * - VDD_SOC
     - spine and east column, including the clamps and slice clock gates
     - top grid on M8 and M9, bumps at 50 um pitch over the spine and east
       column
   * - VSS
     - everywhere
     - both grids, bumps at 50 um pitch everywhere

The clamps beside the slices hang off a thin always-on grid, because the
VDD_SOC bumps cover only the spine and the east column.

Static drop is linear in current, so the limit of 3% at 1.25 times peak power
is 2.4% at peak power. That is shared as 0.4% inside a slice and 2.0% in the
top grid, on each rail, because the drops of the two levels add. The top grid
carries the current of a slice over the bump spacing, while the slice grid is
fed at each M6 pin. Each bump is given to the drop analysis as a pad-sized
source on the M9 straps. The top grid is sized from an early top-level drop
analysis that uses the SRAM figures below. The peak-power workload is all
slices storing during a full drain.

The SRAM power figures are the estimates at full rate of the block
implementation specification, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Macro
     - Power per macro
     - Per slice
     - Power per slice
   * - ``fakeram_256x128``
     - 4 mW
     - 8
     - 32.0 mW
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 6
     - 9.0 mW
   * - ``fakeram7_64x28``
     - 0.6 mW
     - 4
     - 2.4 mW
   * - Total
     -
     - 18
     - 43.4 mW (347 mW for 8 slices)

10 Timing Budget
================

10.1 Tag Cycle
--------------

The tag cycle in S1 holds the tag read, the compare and the bank select. The
fakeram views are typical only, and their figures carry a 10% derate. The
budget is listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 740.7
   * - Setup uncertainty
     - 22
   * - Tag macro clock to output, derated
     - 240
   * - Wire to compare
     - 40
   * - 24-bit compare, 4-way hit and way select
     - 200
   * - Bank address mux and wire
     - 40
   * - Bank macro setup, derated
     - 55
   * - Remaining
     - 144

10.2 Load Hit Latency
---------------------

The load hit latency counts clock edges from the accepting edge at the client
input register to the edge at which the response is taken at the client port.
The registers on the path of a slice beside the client registers are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 1
     - slice arbitration register
   * - 2
     - slice request buffer (S0)
   * - 3
     - tag macro input register (S1)
   * - 4
     - bank macro input register (S2)
   * - 5
     - slice output register
   * - 6
     - return stage beside the slice
   * - 7
     - half merge register
   * - 8
     - client output register
   * - 9
     - response taken at the port

The count takes the bank data through the bypass of S3 straight into the
slice output register. A slice that registers the data once more at S4 adds
one cycle at every position. This gives 9 cycles for the near slices. Every
slice has the same two return registers, because the return stage and the
half merge also carry the far slices' responses over the length of the spine.
A far slice adds one register on the request side only, where the wire
exceeds about 330 um, the reach of one cycle. The worst position is 10 cycles
against the limit of 12. The testbench measures each slice from each client
and reports the largest figure.

10.3 Ports and Placement
------------------------

The port budgets leave the internal time listed below to the first or last
register.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Period (ps)
     - External delay (ps)
     - Internal, after uncertainty (ps)
   * - Client
     - 740.7
     - 300
     - 418.7
   * - Fabric
     - 1000
     - 500
     - 470
   * - Power manager
     - 1000
     - 500
     - 470

Client and fabric ports are registered next to their pins. Placed timing at
the slow corner, with scan flops, clock gates, 5% OCV and uncertainty, must
come within about 5% of the period before routing starts.

11 Test
=======

Every flop is a mux-D scan flop on a chain. No chain crosses a clock domain or
a power domain. The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Domain
     - Chains
     - Ports
   * - Each slice, ``clk_gpu``
     - 8
     - ``scan_in_slice[8*i+7:8*i]``, ``scan_out_slice[8*i+7:8*i]``
   * - Top, ``clk_gpu``
     - 4
     - ``scan_in_gpu[3:0]``, ``scan_out_gpu[3:0]``
   * - Top, ``clk_fabric``
     - 2
     - ``scan_in_fabric[1:0]``, ``scan_out_fabric[1:0]``

Shift runs at 100 MHz on both clocks. Registers use synchronous resets, and
the reset synchronizers are built from plain flops. Clock gates have a test
enable, and isolation is held off while ``scan_mode`` is 1. The chains are
stitched in layout, and the scan outputs are tied to 0 in the RTL. A scan
shift simulation passes a pattern through each chain.

12 Sizing
=========

The cell estimate of each level is split by unit below. The first synthesis
count replaces it.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Level
     - Units
     - Estimate (cells)
   * - Slice
     - pipeline and tags 12,000, buffer 10,000, banks 3,000, misses 3,500,
       drain and write path 3,000, responses 2,500, other 2,000
     - 36,000
   * - Top
     - client registers 3,500, request crossbar 11,500, return paths 9,000,
       clamps 5,500, release engine 6,000, link 4,000
     - 39,500
   * - Slice cell count, first synthesis
     - see runs/
     -
   * - Top cell count, first synthesis
     - see runs/
     -

The slice estimate includes the 256-bit merge path of the read-modify-write.
The block implementation specification estimates the top at 34,000 cells,
and this breakdown comes to 39,500 because it counts the return-path merges
and the clamps. The
whole design is planned at about 328,000 cells and 144 macros (18 per slice).
The specification's 136 macros have no owner register file (section 4.1),
which the release error rule of the Siargao-L2 Interface Specification,
section 4.3, needs.
