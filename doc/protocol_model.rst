=================================
Siargao-L2 Release Protocol Model
=================================

1 Message Model
===============

The release, snoop and acknowledge protocol of the top is checked in Murphi
before its RTL. The message model ``model/release_messages.m`` holds the
slices, the release engine with its outstanding-write table (OWT) and read
table, and an abstract fabric that writes and reads memory, sends snoops,
configuration writes and resets. Each transfer between them is one atomic
step, so every order in which messages can arrive is explored. A message that
its receiver does not expect in its present state is an error.

``make model`` generates the checker with Rumur, compiles it and runs it. It
is not part of CI.

1.1 Agents and Sizes
--------------------

The sizes are the smallest at which requests collide. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Item
     - Size
     - Behaviour
   * - Clients
     - 1
     - Stores (write-back or write-through page, full or partial), loads,
       releases. A release is broadcast to every slice in one step and its
       start reaches the release engine in a later step.
   * - Forced drain
     - 1 source
     - Configuration switch to write-through and power-down, each with a
       marker of source 4.
   * - Slices
     - 2
     - One sector each. Slice 0 has the bank sector, two buffer entries, one
       miss entry, a fill queue of two and an ordered memory channel of two.
       Slice 1 takes one full write-back store and drains its bank only.
   * - Stores per sector
     - 2 on slice 0, 1 on slice 1
     - Data are tracked as version numbers.
   * - OWT
     - 2 entries
     - Transaction identifier equals the entry index.
   * - Read table
     - 1 entry
     -
   * - Snoops
     - 1 outstanding
     - Invalidating or not, on the line of slice 0.
   * - Faults and mode switch
     - 1 per trace
     - Either a GPU reset, a fabric reset, a parity error on a buffer drain
       or a configuration switch to write-through.

1.2 Properties
--------------

Each property is an invariant or an assertion at the step that could break
it. The properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Class
     - Property
     - Checked at
   * - Ownership
     - At most one write per sector is in the OWT.
     - every state
   * - Ownership
     - A transaction identifier is not reused while the fabric holds it, and
       every Comp and read data flit finds its entry.
     - write issue, Comp, read data
   * - Data
     - A release returns without error only when every store made before it
       is in memory, and with error when a write it covers was poisoned or
       lost in a fabric reset.
     - release completion
   * - Data
     - A forced drain completes only when every store made before it is in
       memory. Power-down finds no dirty sector and no store missing from
       memory.
     - drain completion, slices off
   * - Data
     - A load returns data holding every store that its slice accepted
       before it. A partial write lands on memory that holds every older
       store of its sector.
     - load hit, fill, Comp
   * - Data
     - A snoop that finds no OWT entry of its line has no write of that line
       between the top and memory. An invalidating snoop answered with no
       copy leaves no clean copy, and no pending fill, older than the snoop.
     - snoop match, answer
   * - Order
     - A read of a sector never overtakes a write of that sector, and no
       write lands after a newer write of its sector.
     - fabric read, memory write
   * - Expected messages
     - An acknowledge, fill, marker or ``inv_done`` arrives only where its
       receiver waits for one. Nothing is sent to a slice that is off.
     - each receiving step
   * - Deadlock
     - Once clients and fabric start nothing new, the system reaches a state
       with empty tables, no waiting release or drain and empty slice
       channels, and no dead end on the way.
     - every state (stuck-state detection)

1.3 What the Model Leaves Out
-----------------------------

The model ran for more than ten minutes with two clients, two data slices,
three-deep channels and a separate snoop register stage, so it was cut down.
The following are not covered.

- A second client, and with it the choice of the clients that a failed
  write is charged to (PM-6). The forced drain is the second release source.
- More than one sector per slice, clean evictions (clean sectors leave
  through snoop invalidations) and loads or snoops on slice 1.
- More than one fault or mode switch in a trace, a GPU reset during the
  power-down drain, and power-up. After power-up the slices start empty with
  every store in memory, which is the start state with other versions.
- Comp errors other than those of a fabric reset (they take the path of a
  poisoned write), link credits and the link FIFOs.
- The snoop register stage and the cycle in which a match meets an
  acknowledge. These belong to the cycle model of the OWT pipeline.
- Livelock. The deadlock check finds dead ends only.

1.4 Run and Result
------------------

The run below was made with four threads, deadlock detection on stuck states
and unpacked states.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``release_messages``
     - 23,554,776
     - 131,314,157
     - 153 s
     - no error

2 Decisions
===========

The writer of the model had to take the decisions below. They bind the RTL
and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Decision
     - Reason
   * - PM-1
     - A configuration switch to write-through, or a drain request, while
       ``slices_off`` is 1 sends no ``ctl_drain`` and leaves ``drain_done``
       at 1.
     - The slices hold no data and would lose the pulse, so the drain would
       never complete (counterexample ``cfg_wt_while_off``).
   * - PM-2
     - A read issued before a GPU reset is stale. Its data is discarded and it
       does not hold back later writes of its sector.
     - The data reach no one, and holding writes would stall the slices
       behind a read that may return late.
   * - PM-3
     - OWT entries allocated before a GPU reset become orphans, the one whose
       request still waits for the link too, and that request is still sent.
       Their Comp frees the entry without an acknowledge to the slice and
       sets no error bit.
     - The slice's buffer entry of that tag may already hold a new write
       (counterexample ``orphan_ack_to_slice``).
   * - PM-4
     - A marker is recorded per client and slice even before ``rel_start``
       arrives. A release completes when it has started, all markers are in
       and no entry flagged for it remains.
     - A slice that drains quickly puts its marker in before the crossbar has
       seen every slice accept the release.
   * - PM-5
     - The crossbar sends a client's next release to the slices only after
       ``rel_done`` of the previous one.
     - A second marker of the same client and slice cannot be told apart
       from the first.
   * - PM-6
     - A failed write (poisoned, or completed by a fabric reset) is charged
       only to the clients with a store in it, which the slice sends beside
       the write, and to the clients whose release that slice has taken and
       whose marker from it is not yet in, which cover it as dirty data.
       If such a client's marker from the write's slice is already in and
       did not flag the entry, it goes to the client's next release,
       otherwise to every release of that client already accepted, or to its
       next release if none is. ``rel_done_error`` reports the bits charged
       to the release.
     - A write drained before the release (threshold drain) carries stores
       that the release covers, but no marker flags it (counterexample
       ``error_on_flag_only``). The clients of a write come with it from
       the slice, so they need no marker.
   * - PM-7
     - A fabric reset completes every OWT entry with an error acknowledge and
       every read with a fill error. Releases then complete normally when
       their markers arrive, with the error bit.
     - The slices keep running, so the markers still come, and no release
       needs an early answer.
   * - PM-8
     - A snoop waiting for ``inv_done`` at a fabric reset keeps waiting and
       then sends no answer. At a GPU reset it is answered with no copy at
       once.
     - After a fabric reset the partner no longer waits for the answer
       (counterexample ``fabric_reset_drops_snoop``). After a GPU reset the
       slices hold no copy and would never send ``inv_done``.
   * - PM-9
     - The configured write-through bit is cleared by a fabric reset only.
     - It is state given by the fabric, and the link keeps running through a
       GPU reset.
   * - PM-10
     - A snoop that matches an OWT entry is answered with write in flight and
       sends no invalidation. The fabric snoops again after the Comp if it
       needs the line invalid.
     - The plan answers a match at once.
   * - PM-11
     - A drain request while a forced drain runs is held and started when the
       running one completes.
     - Markers of source 4 carry no sequence number.
   * - PM-12
     - A load that matches live buffer entries parks on the youngest one.
     - Older entries are acknowledged first, as writes of one sector are
       serialized.

3 Counterexamples and Testbench Cases
=====================================

The first two rows below are counterexamples of the model as first written.
The other rows are the review's cases. Each was checked by removing the rule
that prevents it, and the model then failed as shown. Each row names the
testbench case that covers it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Testbench case
     - What it drives
     - Failure without the rule
     - Rule
   * - ``cfg_wt_while_off``
     - power down, configuration write to write-through while off, power up,
       power down again
     - deadlock, the forced drain never completes
     - PM-1
   * - ``gpu_reset_read_inflight``
     - load miss with its read data held back, GPU reset, store and release
       to that sector, then the old read data
     - a write passes a read of its sector
     - PM-2
   * - ``gpu_reset_write_inflight``
     - drained write issued and its Comp held back, GPU reset, new write to
       another sector, then the old Comp
     - Comp for an identifier not outstanding (DR-11)
     - PM-3
   * - ``orphan_ack``
     - as above, with a new buffer entry of the same tag in the slice
     - acknowledge frees the wrong buffer entry
     - PM-3
   * - ``same_sector_writes``
     - two drains of one sector with the first Comp held back
     - two writes of one sector outstanding (DR-4)
     - one write per sector
   * - ``victim_then_fill``
     - dirty sector evicted with its Comp held back, load of the same sector
     - read overtakes the victim write (DR-4)
     - reads wait on OWT match
   * - ``release_before_ack``
     - release whose last write's Comp is held back
     - release returns before its data is in memory (DR-2)
     - flags checked at completion
   * - ``store_closed_entry``
     - store to a sector whose buffer entry has its drain issued, then a
       load after the release
     - stale data returned (DR-5)
     - closed entries take no merge
   * - ``wt_store_dirty``
     - full write-back store, partial write-through store to the same
       sector, release
     - partial write lands without the older bytes (DR-6)
     - dirty sector stays dirty
   * - ``store_pending_fill``
     - store to a sector whose fill is outstanding, then a load
     - write passes the fill read (DR-7)
     - stall on pending miss
   * - ``snoop_inv_clean``
     - invalidating snoop on a line with a clean sector and a pending fill
     - no-copy answer with a clean or pending copy left (second review)
     - answer after ``inv_done``
   * - ``power_down_reads``
     - power-down request with a fill read outstanding
     - fill sent to a slice that is off (second review)
     - power-down waits for reads
   * - ``poison_before_release``
     - parity error in a buffer entry drained by the threshold, then a
       release (DR-19)
     - release returns without error
     - PM-6
   * - ``fabric_reset_snoop``
     - fabric reset while a snoop invalidation is in a slice
     - ``inv_done`` not expected
     - PM-8
   * - ``gpu_reset_stale_fill``
     - GPU reset with a read outstanding, new miss, old data returns
     - fill data not expected
     - PM-2
   * - ``marker_before_start``
     - release where one slice's marker arrives before ``rel_start``
     - deadlock
     - PM-4
   * - ``second_release``
     - two releases of one client back to back
     - slice drain queue overflow
     - PM-5

4 Pipeline Model
================

The pipeline model ``model/release_pipeline.m`` follows the write path of the
release engine cycle by cycle. It was written after the release engine's RTL,
from the plan and that RTL, and not before it as the message model was. Each
firing of its clock rule is one GPU clock cycle. The rule computes every
combinational signal from the registers first and then gives each register
its next value once, in the order of the RTL. The slice channel inputs of a
cycle are chosen in a separate step ahead of the clock rule, which keeps the
checker fast.

4.1 Registers and Sizes
-----------------------

The model holds the registers of the release engine that the protocol reads.
They are listed below with the RTL names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Model
   * - ``hold_valid``, ``hold_checked``, ``hold_blocked``, ``hold_block_at``
     - One held entry per slice with its type, sector and marker source.
   * - ``candidate_valid``, ``candidate_slice``, ``candidate_sector``
     - The sector check stage. It is stalled in the snoop match cycle.
   * - Check and issue arbiters
     - Round-robin pointer of each, updated as in ``l2_rr_arbiter``.
   * - ``tx_pending``, ``tx_write``, ``tx_index``
     - The link register. The link takes a request in every cycle.
   * - OWT ``valid``, ``orphan``, ``slice``, ``address``, ``flag``
     - Two entries, lowest free entry first. Flags per source.
   * - Read table ``valid``, ``stale``, ``slice``
     - One entry.
   * - ``snoop_state``, ``snoop_line``, ``snprsp_resp``
     - Snoop register, match cycle, invalidation and answer.
   * - OWT ``snoop_equal``, ``allocated``, ``allocated_line``
     - Line compare of the snoop against the entries valid as it is
       registered, and the line of the entry allocated in that cycle.
   * - ``release_started``, ``release_markers``, ``rel_done_valid``
     - Release of client 0.
   * - ``drain_active``, ``drain_again``, ``drain_markers``, ``ctl_drain``
     - Forced drain, the second marker source.
   * - Crossbar ``taken``, ``release_busy``, ``rel_start_valid``
     - A release is taken by each slice in its own cycle.

The sizes are the smallest at which requests collide. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Item
     - Size
     - Behaviour
   * - Slices
     - 2
     - One line of two sectors each. Each cycle a slice with a free held
       entry may present a read, a write or the marker it owes.
   * - Writes
     - 2 on slice 0, 1 on slice 1
     - Any sector. Three writes fill the two-entry OWT.
   * - Reads
     - 1 on slice 0
     -
   * - Release sources
     - 1 client and the forced drain
     - One release and one forced drain per trace, in either order.
   * - Snoops
     - 1 per trace
     - Invalidating, on the line of slice 0.
   * - Fabric
     - one Comp and one read data flit per cycle
     - A Comp or read data may arrive in any cycle after the request left
       the link register, in any order.

4.2 Properties
--------------

Ghost variables record each write as the fabric sees it, by transaction
identifier, and the markers that each write was queued ahead of. The
properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Class
     - Property
     - Checked at
   * - Ownership
     - At most one write per sector is in the OWT or in flight. A write
       transaction identifier is not reused while the fabric holds it, and
       every Comp finds its entry.
     - every state, write allocation, Comp
   * - Data
     - A release or forced drain completes only after every write of each
       slice queued ahead of its marker has received its Comp.
     - completion cycle
   * - Data
     - The snoop match answers write in flight exactly when a write of its
       line is outstanding in that cycle. A write whose Comp arrives in the
       match cycle counts as completed.
     - match cycle
   * - Order
     - A read is never issued while a write of its sector is outstanding.
     - read issue
   * - Expected messages
     - A marker arrives only where its source waits for one, and a release
       completes only after it has started.
     - marker cycle, completion cycle
   * - Deadlock
     - Once inputs stop, the slices send only the markers they owe and the
       fabric answers every request at once. Every cycle must then move some
       entry, marker, snoop or release until every table, register and
       channel is empty.
     - every cycle after the stop, and stuck states

4.3 What the Model Leaves Out
-----------------------------

The first version also had a GPU reset, snoops of both kinds on both lines,
two snoops, a read on each slice, back-pressure from the link and ghost
sequence numbers for the channel order. It ran for more than ten minutes, so
it was cut down. The following are not covered.

- GPU and fabric resets, orphan and stale entries, the failed-entry walk and
  the error bits of ``rel_done_error``. The message model covers their
  protocol, but not their cycle timing. The GPU reset stays in the model
  behind the size ``RESETS``, and a run with it set to 1 takes more than
  ten minutes. That a request waiting in the link register outlives a GPU
  reset is therefore checked by the message model and the testbench only,
  because this model's link takes a request in every cycle.
- Poison, Comp errors and write tags. The acknowledge to the slice is not
  modelled, because no register of the release engine reads it.
- The memory channel merges and the queue entry in front of each held entry.
  They are part of the slice channel, whose input the model chooses freely
  in each cycle in which the held entry is free.
- Back-pressure from ``fill_ready``, ``snprsp_ready`` and ``rel_done_ready``,
  which are held at 1. The fill register is not modelled.
- A slice's ``inv_done`` may come in any cycle after the invalidation leaves
  the release engine, one cycle earlier than the slice can send it.
- Non-invalidating snoops, snoops on the line of slice 1, a second snoop and
  a read on slice 1.
- Configuration writes and power-down. A forced drain starts from
  ``drain_start``.
- Back-pressure from the link. ``tx_ready`` is held at 1, so two checked
  entries meet at the issue arbiter only while one of them waits for a free
  OWT or read table entry.
- Channel order into the fabric is not checked as a property. It holds by
  construction, because each slice has one held entry and the link register
  is a single entry.
- Fairness and livelock. After the stop the fabric answers the lowest
  outstanding transaction first, so the deadlock check covers one order of
  Comps. A cycle in which only an arbiter pointer changes counts as no
  progress.

4.4 Run and Result
------------------

The run below was made by ``make model`` with four threads, deadlock
detection on stuck states and unpacked states. States include the
intermediate state in which the slice channel inputs of a cycle have been
chosen.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``release_pipeline``
     - 21,936,146
     - 62,200,776
     - 259 s
     - no error

The model found no counterexample against the RTL. Each check was seen to
fail once on a copy of the model with one rule of the RTL removed. These
copies are listed below with the testbench case that covers the rule.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Testbench case
     - What it drives
     - Change to the model
     - Failure
   * - ``snoop_meets_comp``
     - Invalidating snoop whose match cycle is the cycle in which the Comp
       of the only write of its line arrives
     - The match counts an entry retired by a Comp in the same cycle.
     - Snoop answers write in flight with no write outstanding.
   * - ``read_behind_write``
     - Write of a sector with its Comp held back, then a read of that sector
       on the same slice
     - The sector check never hits.
     - Read issued while a write of its sector is outstanding.
   * - ``same_sector_writes``
     - Two writes of one sector with the first Comp held back
     - The sector check never hits, and the slice sends no read.
     - Second write of a sector issued.
   * - ``release_before_ack``
     - Release behind a write whose Comp is held back
     - Release completion ignores the flags.
     - Release completes before a covered write is acknowledged.
   * - ``marker_flags``
     - As above, with the marker arriving while the write's entry is in the
       link register
     - Markers flag no entry.
     - As above.
   * - ``blocked_write_resumes``
     - Second write of a sector, then the Comp of the first
     - A blocked entry is never released.
     - No progress after inputs stop.

4.5 Decisions
-------------

The writer of the pipeline model had to take the decisions below. They bind
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Decision
     - Reason
   * - PM-13
     - A write is outstanding from the cycle after it enters the OWT until
       the cycle in which its Comp arrives. A write held in the slice channel
       or in the held entry is not outstanding, and a snoop answers no copy
       for it.
     - The snoop match reads only the OWT, and dirty data in a slice is not
       snooped.
   * - PM-14
     - The snoop answer is fixed in the match cycle. A write of the line that
       enters the OWT while the invalidation is in the slice does not change
       the answer.
     - ``snprsp_resp`` is loaded in the match cycle only.
   * - PM-15
     - The sector check is stalled for the match cycle of a snoop.
     - The check resumes in the next cycle, so a held entry waits at most
       one more cycle.
   * - PM-16
     - ``drain_markers`` keep their value after a forced drain completes and
       are cleared when the next drain begins.
     - Completion also needs ``drain_active``, so the old value is never
       read.

5 Testbench Runs
================

Each case of sections 3 and 4.4 is a directed phase of one testbench run. A phase
prints its name and start time, and fails the run with its own message when
its check does not hold. The runs and their cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Testbench case
     - Run
     - Check
   * - ``cfg_wt_while_off``
     - ``+test=power``
     - The second power-down finishes. After the first power-up, 56 stores
       to one slice leave writes without a release (write-through), and
       after a switch back they leave none.
   * - ``gpu_reset_read_inflight``
     - ``+test=reset_gpu``
     - With the old read held back, a store and release to its sector
       complete, and a later load returns the store.
   * - ``gpu_reset_write_inflight``
     - ``+test=reset_gpu``
     - The old Comps do not complete a release whose own write is held back,
       and no txnid is reused while the fabric holds it.
   * - ``orphan_ack``
     - ``+test=reset_gpu``
     - Write-through stores made after the reset are still returned by
       loads after the old Comps arrive.
   * - ``same_sector_writes``
     - ``+test=ordering``
     - No second write of the sector while the first Comp is held back, and
       a later load returns the second store.
   * - ``victim_then_fill``
     - ``+test=ordering``
     - No read of the evicted sector and no load answer while the victim's
       Comp is held back, then the load returns the evicted store.
   * - ``release_before_ack``
     - ``+test=modes``
     - The release stays unanswered while the Comp of either of its writes
       (buffer entry and dirty sector) is held back.
   * - ``store_closed_entry``
     - ``+test=ordering``
     - Two writes reach the fabric, and loads of two clients return the
       bytes of both stores.
   * - ``wt_store_dirty``
     - ``+test=modes``
     - Exactly one WriteNoSnpFull of the sector carries both stores, also
       across a switch to write-through.
   * - ``store_pending_fill``
     - ``+test=ordering``
     - With the fill held back, no load behind the store is answered, and
       after it the store's bytes are returned to both clients.
   * - ``snoop_inv_clean``
     - ``+test=ordering``
     - The snoop is answered while the fill is held back, and afterwards
       both sectors return the agent's new data.
   * - ``power_down_reads``
     - ``+test=power``
     - With the read held back for 2 us, ``pm_off_ack`` stays low and the
       load is answered before it rises.
   * - ``poison_before_release``
     - ``+test=limits``
     - A write sent by the buffer threshold is acknowledged with an error,
       and the client's next release returns ``rsp_error``. No port can
       plant a parity error, so the Comp error stands in for the poison.
   * - ``fabric_reset_snoop``
     - ``+test=reset_fabric``
     - Snoops in progress at a fabric reset get no answer, and four snoops
       sent after the reset get exactly one answer each.
   * - ``gpu_reset_stale_fill``
     - ``+test=reset_gpu``
     - The old read data does not answer a new miss whose own read is held
       back, and does not answer the lost load.
   * - ``marker_before_start``
     - ``+test=modes``
     - A release on an empty cache, and one with a single slice to drain,
       are answered. A third release reaches slice 5 late, behind loads
       whose responses are held, so the markers of the other slices arrive
       before it starts. It is not answered before slice 5 takes it, and
       is answered afterwards.
   * - ``second_release``
     - ``+test=modes``
     - Neither release, nor a load behind the second, is answered while the
       first release's Comp is held back, and the first is answered first.
   * - ``snoop_meets_comp``
     - ``+test=limits``
     - In phase ``snoop_on_comp`` the fabric sends a snoop of a line in the
       cycle of the Comp of its write. The answer is judged against the
       writes outstanding at the fabric, with the latency of the link
       allowed for, so the exact cycle of the match is not checked.
   * - ``read_behind_write``
     - ``+test=ordering``
     - No read of the sector and no load answer while the Comp of its
       write is held back, then the load returns the store.
   * - ``marker_flags``
     - ``+test=modes``
     - In phase ``release_each_entry`` 32 releases of 32 writes each wait
       for the one Comp held back. Each round holds another table entry,
       so every entry is the last to be acknowledged once.
   * - ``blocked_write_resumes``
     - ``+test=ordering``
     - In phase ``same_sector_writes`` the second write of the sector leaves
       after the first Comp, and both releases are answered.
   * - ``buffer_neighbours``
     - ``+test=limits``
     - A partial write-through store opens its own buffer entry while the
       entry of a sector one address bit away is live and open. Each round
       stores a base sector, then the 32 sectors that differ from it in one
       bit of the tag, set or sector field, then releases. Slice 3 runs 64
       rounds of 33 entries, so its base takes every buffer entry once, and
       every other slice runs one round. Each write is checked against the
       stores as it reaches the fabric, fabric memory holds every store
       after the last release, and loads of all sectors return it.
   * - ``power_down_buffers``
     - ``+test=power``
     - Every slice takes 70 partial write-through stores just before
       ``pm_off_req`` rises, with Comps delayed by 150 to 250 cycles, so
       that its buffer is full and the last stores wait in front of it.
       Fabric memory holds every store when ``pm_off_ack`` rises, and after
       the power-up each writer's loads return its stores.

The runs also hold slice cases that sweep every set and every buffer entry
of all eight slices. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Testbench case
     - Run
     - Check
   * - ``reset_drops_dirty``
     - ``+test=reset_gpu``
     - A full write-back store leaves one dirty sector in every set. After a
       GPU reset, releases of all four clients write nothing.
   * - ``every_set_replacement``
     - ``+test=reset_gpu``
     - Right after that reset, the dirty sector of every set is written
       exactly once by a release. Three more lines fill each set, and loads
       of all four lines then read nothing from the fabric. In four rounds
       each set uses one of its lines and then misses a new line. The line
       used last is never evicted, which holds for every pseudo-LRU choice.
       Neighbouring sets use different lines, so their states differ.
   * - ``merge_every_entry``
     - ``+test=limits``
     - A partial write-through store opens a buffer entry for each of 64
       fresh sectors of every slice, in two batches of 32. A partial
       write-back store to each sector then meets its open entry. Each
       sector leaves as exactly one write at the release, so every entry
       takes a merge once.
   * - ``set_full_of_misses``
     - ``+test=limits``
     - Four lines fill a set. Loads of another sector of each line miss
       with their fills held back, so every way waits for a fill. A load of
       a fifth line of the set follows right behind them. Once the fills
       are let go, loads of all five lines return their own data.

The runs also hold cases for the findings AR-4 and AR-5 of the Siargao-L2
Design Review, section 3, and for resources that several requests share.
They are listed below. A load after a fabric reset whose data could depend
on a write that the reset failed must return ``rsp_error``. For these cases
the fabric model commits write data to memory only with its Comp, so that a
reset loses the data of every write that it fails.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Testbench case
     - Run
     - Check
   * - ``fabric_reset_reads``
     - ``+test=reset_fabric``
     - Two dirty sectors of one line are evicted with their Comps held
       back, and loads of both miss. The read of the first waits for its
       write at the head of the slice's memory channel, and the read of the
       second waits behind it. A load of another client parks on a buffer
       entry whose write is held back. After a fabric reset each of the
       three loads returns its store or ``rsp_error``.
   * - ``release_across_fabric_reset``
     - ``+test=reset_fabric``
     - A write of client 3 leaves early through a parked load, with its
       Comp held back. A release of client 3 is taken, and a fabric reset
       follows 0 to 7 GPU cycles later in eight rounds. Every release
       returns ``rsp_error``.
   * - ``gpu_reset_snoop_match``
     - ``+test=reset_gpu``
     - With no request credit at the fabric, a write waits in the link
       register. A snoop of its line is sent at a fixed phase of the GPU
       clock, and a GPU reset begins in the middle of a GPU cycle, in twelve
       rounds one cycle apart, from 1.4 ns before the snoop is sent to
       6.8 ns after it. Odd rounds return the request credits during the
       reset. In every round the write reaches the fabric exactly once with
       its store's data, and the write behind it is dropped. Snoops that
       reach the design during the reset are answered after it ends. Every
       snoop taken before the reset answers write in flight, including the
       first round whose answer leaves during the reset, whose snoop was
       matched in the reset's cycle.
   * - ``gpu_reset_one_edge``
     - ``+test=reset_gpu``
     - All four clients stream hit loads and full stores, one request per
       cycle, to lines of their own on every slice. In each of 8 rounds
       ``rst_gpu_n`` is low across exactly one rising edge of ``clk_gpu``,
       from 0.10 to 0.85 of a cycle before it and 0.10 to 0.80 after it,
       16 + 5 x round cycles into the stream. No response of a request
       accepted before the pulse reaches a client after it, every port
       takes a request within 400 cycles, and every request offered after
       the pulse is served with its data checked. The case fails itself if
       the pulse saw other than one edge or a client had no loads, stores
       and responses in flight.
   * - ``bank_contention``
     - ``+test=ordering``
     - Partial write-back stores of one client hold bank 1 of slice 6,
       while the other clients bring load hits, full stores, fills, victim
       reads and a drain walk to the same bank, and releases whose
       addresses name that bank follow partial stores by 0 to 3 cycles.
       Every load and write is checked against the stores.
   * - ``return_merge_turns``
     - ``+test=latency``
     - One client at a time loads from all eight slices with ``rsp_ready``
       held low until every slice has answers queued. In any four answers
       in a row from one half, given while all four of its slices still
       have at least four answers waiting, each slice answers once.
   * - ``power_down_last_busy``
     - ``+test=power``
     - In turn for every slice, the read of a load miss is held until the
       rest of the power-down has finished, with a second load and a store
       of the same sector waiting behind it in the slice. Both loads are
       answered and the store is in fabric memory when ``pm_off_ack``
       rises.

The ``modes`` run also holds a case for the rule of the Interface
Specification, section 5.4, that an ``rxrsp`` flit whose txnid is not
outstanding is dropped. It is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Testbench case
     - Run
     - Check
   * - ``stray_comps``
     - ``+test=modes``
     - 32 write-through stores of client 2 fill every entry of the
       outstanding-write table, and their Comps are held back behind a
       release. The fabric then sends one Comp for every txnid from 20 to
       FF, each with another resp value. All 224 leave within 4000 cycles,
       so each credit comes back, and the release stays unanswered. Once the held Comps are let go, it is
       answered without ``rsp_error``. ``+test=stray_comps`` runs the case
       alone, and ``make slices4`` runs it at 4 slices.

5.1 Checks Against Broken Copies
--------------------------------

Each phase below was run once against a copy of the design or of the fabric
model with one rule removed. The copies were built outside the repository.
The break was switched on only while its phase ran, so that earlier phases
could not stop the run first. The table gives the break and the failure that
the phase's own check reported.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Testbench case
     - Run
     - Break
     - Result
   * - ``wt_store_dirty``
     - ``+test=modes``
     - A write-through store that hits a dirty sector also takes a buffer
       entry.
     - Fails with two writes of the sector where one is expected.
   * - ``partial_beside_agent``
     - ``+test=ordering``
     - A partial write-back store marks a clean sector dirty.
     - Fails with two writes, a write that enables all 32 bytes, and a
       second release that writes the sector again.
   * - ``partial_before_drain``
     - ``+test=ordering``
     - The walker's bank read is not held at S0 behind a partial store at
       S1 in the same bank.
     - The first version of the phase passed, because each partial store
       went ahead of its release. The phase now also sends partial stores
       to sector 0 right behind a release over sixteen dirty lines of one
       slice, and then fails because fabric memory lacks a partial store
       made while the walk ran.
   * - ``partial_miss_release``
     - ``+test=ordering``
     - A partial write-back store that misses is dropped instead of
       merging into the buffer.
     - Fails because the release returns before the partial store reaches
       the fabric.
   * - ``snoop_inv_clean``
     - ``+test=ordering``
     - An invalidating snoop leaves the clean sectors of the line valid.
     - Fails because the clean sector keeps its old data.
   * - ``reset_while_off``
     - ``+test=power``
     - A GPU reset starts a power-up even while ``pm_off_req`` is high.
     - Fails because ``pm_off_ack`` is low after the GPU reset.
   * - ``write_data_follows``
     - ``+test=limits``
     - The link sends write data without a data credit.
     - Fails because the release is answered while its write data waits
       for credits.
   * - ``snoop_answers_wait``
     - ``+test=limits``
     - The link sends snoop responses without a response credit.
     - Fails because all 40 snoops are answered while response credits are
       withheld. The copy raised the run's error limit, because the fabric
       model's own credit check fails first on every flit.
   * - ``marker_before_start``
     - ``+test=modes``
     - A release marker that arrives before its release has started is
       dropped.
     - The first version passed, because every slice took the release in
       the same cycle. With the third release taken late by slice 5 the
       phase fails because the release is never answered.
   * - ``responses_held``
     - ``+test=limits``
     - The read pointer of one slice's response queue skips its third
       entry. In a second copy the fill input buffer of one slice
       overwrites its head with the next fill.
     - The first version passed both. The phase now backs up the return
       path of every slice and lets held fills arrive one per slice at a
       time. Both copies then fail with a response whose id no request
       holds, and with a load that is never answered.
   * - ``release_each_entry``
     - ``+test=modes``
     - Table entry 17 never takes the flag of a marker.
     - The first version held entries 16, 31, 14 and 29 only. With every
       entry held once, the round that holds entry 17 fails because the
       release is answered while that Comp is held back.
   * - ``read_behind_write``
     - ``+test=ordering``
     - A read that matches an outstanding write is issued at once.
     - Fails because the read of the sector is issued, and the load is
       answered, while the write waits for its Comp.
   * - ``load_parks_last_entry``
     - ``+test=ordering``
     - A load that matches a live buffer entry does not park and reads at
       once.
     - Fails because the parked load does not return the store that it
       waited for.
   * - ``reset_drops_dirty``
     - ``+test=reset_gpu``
     - The GPU reset leaves the dirty bits as they were.
     - Fails because the releases after the reset write 512 sectors. The
       copy raised the run's error limit, because the fabric model's own
       write check fails first on the writes under cleared tags.
   * - ``every_set_replacement``
     - ``+test=reset_gpu``
     - The valid bits of one set are cleared in every cycle. In a second
       copy the dirty bits of one set are never written, in a third the
       pseudo-LRU bits of one set are cleared in every cycle, and in a
       fourth those bits take the update of whichever other set is written.
     - The copies fail in turn because a load of one of four lines of the
       set reads the fabric again, because the release leaves no write of
       the dirty sector, and twice because a miss evicts the line that the
       set used last. The first version used the lines of every set in the
       same order and passed the fourth copy, because neighbouring sets then
       hold the same state.
   * - ``merge_every_entry``
     - ``+test=limits``
     - Buffer entry 13 never matches a store while it is open. In a second
       copy the same holds for entry 49.
     - Both fail with two writes of a sector where one is expected.
   * - ``set_full_of_misses``
     - ``+test=limits``
     - The set count of the miss check leaves out a load miss in S2 whose
       set index is 32 or more.
     - The first version sent five misses of new lines and passed. A load
       that takes a new line writes its tag in S2, and that holds the next
       request at S0 in exactly the cycle that the broken count affects.
       With sector misses of resident lines the phase fails because the
       load of the fifth line returns the data of the line whose way it
       took.

   * - ``buffer_neighbours``
     - ``+test=limits``
     - Buffer entry 14 of slice 3 compares its address with tag bit 14
       inverted.
     - Fails because a store merges into the entry of a sector one tag bit
       away. The write of that entry carries bytes that no store of its
       sector holds, and a release then finds fabric memory without the
       other store.
   * - ``power_down_buffers``
     - ``+test=power``
     - The forced drain of a slice does not wait for the client requests
       held in front of its buffer.
     - The earlier phases of the run pass. This phase fails because
       ``pm_off_ack`` never rises, since the stores left behind the drain
       keep their slice busy.

   * - ``bank_contention``
     - ``+test=ordering``
     - The bank enable of slice stage S1 leaves out one kind of access:
       loads, stores, fills, victim reads or the drain walk, one copy each.
     - Run alone, the phase fails on each copy, with a load or a write
       that carries bytes no store holds.
   * - ``return_merge_turns``
     - ``+test=latency``
     - One bit of the round-robin pointer is held at 0 or at 1, or
       inverted, in every 4-to-1 arbiter, one copy for each bit and change.
     - Every copy fails with a slice answering twice among four answers
       of its half, except the one that holds bit 0 at 0, which does not
       change the arbiter. No other phase of any run fails on these copies.
   * - ``release_across_fabric_reset``
     - ``+test=reset_fabric``
     - A fabric reset leaves the outstanding writes in the table without
       failing them.
     - Run alone, the phase fails because the release is not answered, and
       so not with ``rsp_error``.
   * - ``stray_comps``
     - ``+test=modes``
     - The completion entry of the link's ``rxrsp`` crossing is 8 bits wide
       instead of 9, so bit 7 of every Comp's txnid arrives as 0.
     - Run alone (``+test=stray_comps``) at 8 and at 4 slices, the phase
       fails: the Comps with txnids 80 to 9F, taken as those of the 32
       held writes, answer the release, and with ``rsp_error``. The earlier
       cases never sent a Comp whose txnid was not outstanding, and passed.
   * - ``stray_comps``
     - ``+test=modes``
     - The release engine takes no Comp whose txnid is outside the table,
       which then stays at the head of the link's ``rxrsp`` crossing.
     - Run alone at 8 slices, the phase fails: 17 of the 224 Comps leave
       within 4000 cycles, and the release is never answered.

The copies of ``every_set_replacement``, ``merge_every_entry``,
``set_full_of_misses`` and ``buffer_neighbours`` are mutants of the sign-off
mutant analysis. A mutant is on for the whole run, and each failed first in the
phase of its row.
