========================
Siargao-L2 Design Review
========================

1 Architecture Review
=====================

The architecture was reviewed against the requirements before design work,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken into the Siargao-L2 Specification, and the
testbench test or layout run planned to cover it. Results are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - far-slice load hit took 13 cycles, and the request broadcast had no
       register over 800 um
     - serious
     - Tag read, compare and bank select drive the bank macro's input
       register in one cycle, and the arbitration register feeds S0. At most
       one extra register on each side for wire reach. The worst position is
       planned at 9 cycles.
     - ``+test=latency``
   * - DR-2
     - release returned before the last drained write left the spine
     - serious
     - Done is a marker on the memory channel behind the last write. The
       release returns when all markers are in the outstanding-write table
       and all older entries are acknowledged.
     - ``+test=modes`` (``release_before_ack``, ``release_each_entry``,
       ``second_release``)
   * - DR-3
     - partial write-back store waiting for a fill became dirty after the
       release had returned
     - serious
     - Stores never wait for fills. A partial write-back miss merges into
       the buffer, and a full-sector miss allocates without a fill.
     - ``+test=ordering`` (``partial_miss_release``)
   * - DR-4
     - fill read overtook a stalled victim write, and two writes to one
       sector landed in either order
     - serious
     - One ordered memory channel per slice, at most one write per sector
       outstanding, and a matching read waits for the write's acknowledge.
     - ``+test=ordering`` (``victim_then_fill``, ``same_sector_writes``,
       ``read_behind_write``)
   * - DR-5
     - store merged into an entry already being drained, and its bytes were
       lost
     - serious
     - An entry closes to merges when its drain read is issued. A later
       store allocates a new entry.
     - ``+test=ordering`` (``store_closed_entry``)
   * - DR-6
     - after a switch to write-through, a store marked a dirty sector clean
       and the drain skipped it
     - serious
     - A write-through store to a dirty sector keeps it dirty with no buffer
       entry. A store matching a live entry merges into it whatever its
       policy.
     - ``+test=modes`` (``wt_store_dirty``)
   * - DR-7
     - fill installed old bytes over a newer write-through store
     - serious
     - A request matching a pending miss stalls S0 until the fill completes.
       A load matching a live entry forces its drain and reads after the
       acknowledge.
     - ``+test=ordering`` (``store_pending_fill``,
       ``load_parks_last_entry``)
   * - DR-8
     - bank macro has no write mask, so a partial store rewrote other bytes
     - serious
     - Partial stores are a read-modify-write with a bank reservation, a
       merge stage and a bypass. The interface states the extra bank cycle.
     - ``+test=ordering`` (``partial_before_drain``,
       ``shared_partials``)
   * - DR-9
     - power-up waited for a ready bit that was still clamped
     - serious
     - Power-up is timed by counts in the top, isolation is released, and
       only then are the ready bits checked.
     - ``+test=power``
   * - DR-10
     - power-up dropped ``pm_off_ack`` first and cleared a configured
       write-through mode
     - serious
     - ``pm_off_ack`` falls last. The configured mode and the power-down
       force are separate bits, and the mode in effect is their OR.
     - ``+test=power`` (``cfg_wt_while_off``)
   * - DR-11
     - GPU reset cleared the outstanding-write table, and a late Comp
       retired a new write with a reused txnid
     - serious
     - A GPU reset leaves the link running, and issued entries survive until
       their responses. A fabric reset restarts credits and completes all
       transactions with the error bit.
     - ``+test=reset_gpu`` (``gpu_reset_write_inflight``,
       ``orphan_ack``), ``+test=reset_fabric``
   * - DR-12
     - full buffer blocked the release that would drain it, and no port
       carried write acknowledges to the slice
     - serious
     - The buffer drains above 48 of 64 entries and on a forced drain. The
       slice port ``ack_`` returns each acknowledge with its write tag.
     - ``+test=limits`` (``full_buffer``, ``poison_before_release``)
   * - DR-13
     - isolation enable toggled in scan shift and clamped the slice chains
     - serious
     - Isolation is held off while ``scan_mode`` is 1.
     - scan shift simulation
   * - DR-14
     - top grid drop above its share, and the slice share far larger than
       needed
     - serious
     - 2.4% at peak power shared as 0.4% in the slice and 2.0% in the top,
       bumps as pad-sized sources, top grid sized from an early analysis.
     - IR analysis
   * - DR-15
     - top cell breakdown, spine length and M2 track count were wrong
     - minor
     - Top estimate 39,500 cells, spine 648 x 95 um, die about 710 x 475 um.
     - top floorplan
   * - DR-16
     - tag macros in a row faced their pins against each other
     - minor
     - Tag macros stacked in a column with the pin side facing the compare
       logic.
     - slice placement
   * - DR-17
     - tag-cycle budget left out the derated bank setup
     - minor
     - 40 ps of mux and wire plus 55 ps of setup, leaving 144 ps.
     - slice placement
   * - DR-18
     - a port stayed ready during the edges that a synchronous reset took,
       and a store accepted there was lost
     - minor
     - Handshake outputs are forced inactive by the raw reset pin.
     - ``+test=reset_gpu``, ``+test=reset_fabric``
   * - DR-19
     - parity error in a buffer entry had no field on the fabric
     - minor
     - Data flits carry a poison bit, and the covering release returns with
       ``rsp_error``.
     - ``+test=limits`` (``poison_before_release``, with a Comp error,
       because no port can plant a parity error)

2 Review of the Revised Architecture
====================================

The revised architecture was reviewed again by the same method. The findings
and the rules that fixed them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - snoops were never passed to the slices, so clients kept reading stale
       clean lines
     - serious
     - An invalidating snoop that misses the outstanding-write table
       invalidates the clean sectors of its line in the slice, and is
       answered after ``ctl_inv_done``. A pending fill of that line is not
       installed.
     - ``+test=ordering`` (``snoop_new_data``, ``snoop_inv_clean``)
   * - SR-2
     - writing back a partly written sector overwrote bytes that another
       agent had written
     - serious
     - A partial write-back store to a clean sector updates the bank, leaves
       it clean and merges into the buffer. Only a full-sector store, or a
       store to a dirty sector, makes or keeps a sector dirty.
     - ``+test=ordering`` (``partial_beside_agent``)
   * - SR-3
     - a drain read just behind a partial store sent the sector's old data
     - serious
     - A bank read of a sector is held at S0 while a partial store to
       it is between S1 and S4, or takes the merged bypass.
     - ``+test=ordering`` (``partial_before_drain``)
   * - SR-4
     - power-down went ahead with loads still outstanding
     - serious
     - Power-down also waits for all slices idle, the read table empty and
       the return paths empty.
     - ``+test=power`` (``power_down_reads``)
   * - SR-5
     - a reset while the slices were off told the power manager that they
       were on
     - serious
     - A reset of either domain while the slices are off keeps
       ``pm_off_ack`` high, isolation on and the clocks off. Power-up starts
       only from ``pm_off_req`` low.
     - ``+test=power`` (``reset_while_off``)
   * - SR-6
     - nothing held the write data while CHI writes waited for permission
     - serious
     - Write data follows its request under a data credit with DBID equal
       to TxnID, which is a decision of the protocol subset. The fabric's
       credit guarantees a buffer, so no top buffer is needed.
     - ``+test=limits`` (``write_data_follows``)

3 Review of the Spine, the Half Merges and the Clock Plan
=========================================================

Three later changes were reviewed by the same method, by a reviewer who had
no part in them: the spine raised from 95 to 190 um, the return stages and
half merges of run 011, and the slice input budget of 240 ps with the slice
clock gates on an early branch of the top's tree. The reviewer worked from
the documents, the RTL and the run records, and ran neither the testbench
nor the models. The findings are listed below. AR-2, AR-4 and AR-5 are
fixed, and the others are open.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - After the half merges about 3,100 nets need to cross the middle
       channel (requests 4 x 340, returns 4 x 265, one memory channel,
       fills and control), which 97 um of spine would hold. Run 011e
       measured 5,738, because nothing keeps the return stages, merge
       registers and queue entries in their own half, so the die is about
       39% larger than the merges need and the top's clock insertion is
       605 ps.
     - serious
     - Open. Fences for each half's stages and merges (run 014) raised the
       count to 7,782 and the worst setup slack to -365 ps, because the
       logic joining the fenced bands found no room in the spine, and were
       dropped. The smaller top of run 014f has 5,009 nets across the
       middle.
     - run 011e, run 014
   * - AR-2
     - The top synthesizes to 128,613 cells, beyond the 110,000 that one
       sign-off level fits on this machine and the 102,000 of the size
       check. About 16,500 new flops are two-entry stages.
     - serious
     - Fixed. The fill stage beside each slice holds one entry, the half
       merge loads each slice's held entry in the release engine directly
       without a queue entry, and the link's read data FIFO holds four flits.
       Wide registers that load on an enable wait on gated clocks, and the
       fill stage and the far request register hold their words inverted,
       which spares the inverter of the kit's inverting flop on both sides.
       Synthesis gives 97,001 cells, with 35,019 flops (run 014f).
     - ``siargao_l2:size``, ``+test=workload``
   * - AR-3
     - One slice draining alone sends one sector every five GPU cycles,
       because the credit loop through the merge and the held entry is five
       cycles long.
     - minor
     - Open. One slice alone drains 0.271 sectors per fabric cycle, all
       eight 1.000. More credits need a full held entry each, about 330
       flops a slice by a count of the RTL, so three would take the top
       beyond its size bar; the rate is met across slices only.
     - README, known weaknesses; ``+test=workload`` (``drain_rate``)
   * - AR-4
     - A read waiting in the new queue entry during a fabric reset issues
       after it without the error bit, so a load can return data without
       the bytes of a write that the reset failed.
     - minor
     - Fixed. The queue entry is gone. A read that the merge takes from a
       slice during the reset carries the error bit. A flag per slice, set
       by the reset, marks the reads among the first five entries that
       reach the slice's held entry after it, as many as the slice's memory
       queue and the merge hold, unless the slice's channel is seen empty
       first.
     - ``+test=reset_fabric`` (``fabric_reset_reads``)
   * - AR-5
     - A snoop matched in the cycle of a GPU reset is answered "write in
       flight" for an unissued write that the reset drops. This predates
       the change.
     - minor
     - Fixed, first by leaving that write out of the match in the reset
       cycle, and since RV-2 by keeping the write. A GPU reset no longer
       drops the request in the link register, so the answer "write in
       flight" holds. A new snoop waits in the link while the GPU domain is
       in reset, as the interface requires.
     - ``+test=reset_gpu`` (``gpu_reset_snoop_match``)

The reviewer also checked the outline arithmetic, the spine's tracks, the
pins on the south and east edges, the load-hit count, return throughput, the
memory merge's credits and order, the power-down idle, the ack a cycle
later, the snoop compare at the register's input, the order of the power
control's copies and the budgets across the slice boundary at the slow
corner, and found them to hold. Fast-corner arrivals of the slice clock
branch and the hold buffers the new stages need were not checked.

4 Review of the Smaller Top and the Port Paths
==============================================

The changes of run 014 and the fixes of AR-4 and AR-5 were reviewed by the
same method, by a reviewer who had no part in them: the clients' own reset
synchronizers and port-open registers, the single-entry fill stages, the
release engine without queue entries, the 4-deep receive data FIFO, the
inverted storage, the snoop gating in a GPU reset, and the unbuffered client
responses and fenced far stages of the layout. The reviewer read the RTL,
the documents and the run records, and ran the testbench's reset run and
cases of its own in a copy. RV-3 and RV-4 are fixed in the documents, and
RV-1 and RV-2 in the RTL, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - Each client's synchronizer samples ``rst_gpu_n`` apart from the
       crossbar's. A pin pulse shorter than a period, or an edge at which
       the flops resolve differently, can reset the crossbar while a
       client's ``settled`` stays 1. With client 0's first stage held at
       its old value, stores accepted at 175.76 ns and 176.49 ns were lost
       in the reset, which DR-18 forbids.
     - minor
     - Fixed. The crossbar's own synchronizer is gone. The GPU domain's
       reset is a register that falls only when the second stage of every
       client synchronizer is low, and each client holds its handshakes off
       for one cycle after its second stage. A pulse that one client misses
       resets nothing, and every client that saw it is closed until the
       reset has acted. An earlier try, copies fed from the crossbar
       synchronizer's first stage, hung ``+test=reset_gpu`` because the
       copies left the port open in the cycle after the pin was sampled.
     - ``make reset-pulse`` (client 0's first stage forced; fails on the
       earlier RTL), ``+test=reset_gpu``
   * - RV-2
     - The snoop gate and the AR-5 exclusion follow the synchronized reset,
       two edges after the pin. A snoop taken in that window is matched
       with the write still in the link register, answered "write in
       flight" during the reset, and the reset drops the write.
     - minor
     - Fixed otherwise than proposed. Gating from the first stage would
       still answer "write in flight" for a write that sits behind a
       back-pressured link for any number of cycles before the pin falls.
       The request in the link register and its table entry now outlive a
       GPU reset, as issued entries do, and the request is sent during or
       after the reset, so every such answer holds.
     - ``+test=reset_gpu`` (``gpu_reset_snoop_match``: the write reaches
       the fabric once in each of 12 rounds; fails on the earlier RTL),
       ``make model``
   * - RV-3
     - The interface gave 16 ``rxrsp`` credits after a reset, against its
       own limit of 15 outstanding. The design grants 15.
     - minor
     - Fixed in the interface, section 5.1.
     - reading
   * - RV-4
     - The README still listed the top at 129,056 cells, the single-slice
       drain at four cycles a sector, and AR-4 and AR-5 as open.
     - minor
     - Fixed in the README.
     - reading

The reviewer also checked, and found to hold: the load hit and the
throughput (no register added on either path), the drain rate across
slices (one data flit per fabric cycle with four, five and eight slices
draining), the five-cycle credit loop of a slice's held entry, the bound of
five entries of the AR-4 flag, the credits against every receive FIFO's
depth, the enables and test pins of the new clock gates, the power-down
idle terms, and the fenced far stages and unbuffered client outputs of the
layout. Hold of the new gated clocks, the drop and the slice's input budget
after routing were not checked.

5 Review of the Reset Changes
=============================

The fixes of RV-1 and RV-2 were reviewed by the same method, by a reviewer
who had no part in them. The reviewer read the RTL, the documents and both
models, and ran the testbench and probe cases of its own in copies of the
RTL before and after the change. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-5
     - A ``rst_gpu_n`` pulse across one clock edge, or a two-edge pulse that
       one client samples an edge late, reset the GPU domain for one cycle.
       Each slice takes its reset a cycle after the top, so the top's return
       stages left reset while a slice's output register still held a
       response from before the reset, and a client received a response
       that no request held (6 of 12 rounds). The earlier RTL showed it in
       2 of 12.
     - serious
     - Fixed. The GPU reset register stays low for two cycles at least.
       The reviewer's probes gave no error with the fix.
     - ``+test=reset_gpu`` (``gpu_reset_one_edge``, 8 rounds; fails on the
       earlier RTL)
   * - RV-6
     - A GPU reset during the power-down drain wait takes the power control
       to the off state and raises ``pm_off_ack`` while orphaned writes are
       still outstanding. They leave on ``txreq`` after the acknowledge and
       are answered "write in flight" to snoops while the slices are off.
       The earlier RTL does the same.
     - minor
     - Fixed. In the off state ``pm_off_ack`` rises only once the top's
       registered idle term is set, which needs the outstanding-write and
       read tables empty and the link register free. A GPU reset alone no
       longer raises it.
     - ``+test=power`` (``gpu_reset_drain_wait``; fails on the earlier RTL)
   * - RV-7
     - The interface did not say what a pulse that some synchronizers miss
       does, and its table gave two rules for the request in the link
       register during a GPU reset.
     - minor
     - Fixed in the interface, section 9.
     - reading
   * - RV-8
     - The message model and its decision PM-3 still dropped unissued
       writes at a GPU reset. The pipeline model has no GPU reset and no
       link back-pressure in its run, so its changed lines are not reached.
     - minor
     - Fixed in the message model and PM-3, whose run passes with the new
       rule. The pipeline model's limit is stated in its section 4.3.
     - ``make model``

The reviewer also checked, and found to hold: no port accepts a transfer
while the GPU reset register is low, whatever the skew between the clients'
synchronizers; a write or read held in the link register by a
back-pressured link across a GPU reset alone, with credits returned during
it, with a fabric reset inside it or two cycles after it, and inside a
fabric reset; that snoop answers of "write in flight" are now followed by
the write; that orphans send no acknowledge to the slices; and that the
only new single-cycle path is from the four client synchronizers, about
314 um apart, into the GPU reset register. Not checked: timing of the new
register, the crossings check with the new entry, equivalence, gate-level
runs, scan and mutants.

6 Review of the Slice Pipeline Repairs
======================================

The repairs of the slice pipeline and the crossbar were reviewed by the
same method, by reviewers who had no part in them: full-sector write-back
stores over a dirty victim through the store retry register, loads of one
sector at one per cycle, data fills that install without response room and
replay their load, and the defer queue with the request holds
``ctl_load_hold`` and ``ctl_client_hold``. The reviewers read the RTL, the
plan and the documents, and ran the testbench and cases of their own in
copies of the RTL. A second design, with per-client holds and stores parked
in the retry register, was reviewed in the same way and then withdrawn,
because of RV-14 to RV-18. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-9
     - While client 3 holds ``rsp_ready`` at 0, a store to a sector whose
       load is deferred, or whose fill is installed and waits to replay,
       waits at S0. Another client's release behind it in that slice is
       answered only once client 3 takes its responses. The waiting load
       can be client 3's own or another client's.
     - serious
     - A store now waits only for a filled entry or a deferred load of its
       own client, and goes ahead of another client's, whose order against
       it is free. A load waits behind a filled entry of its sector and a
       deferred load of its own client and sector, so that no later load of
       a client reads older data. A store to the sector of its own client's
       waiting load still waits, as the Integration Notes, section 11, say.
     - ``make held-store``
   * - RV-10
     - While a slice defers loads, the top grants it no load of any client,
       so a client that takes its responses but sends a load to that slice
       stops at the head of its in-order port, and its release behind the
       load waits for the holding client.
     - serious
     - While a slice defers loads, the crossbar grants it one more load of
       each client, and the defer queue grows from 8 to 12 entries for them.
       A second load of a client still stops its port, as the Integration
       Notes, section 11, say.
     - ``make held-load``
   * - RV-11
     - A failed write that holds only client 1's store gives ``rsp_error``
       on client 0's next release, against the interface's wording of the
       time, which charged only the clients with a store in the write.
     - minor
     - The slice sends the clients with a store in each write beside it,
       and the design charges them alone (section 8).
     - reading; ``+test=modes`` (``release_error_owner``);
       ``make release-scope``
   * - RV-12
     - The case ``marker_before_start`` delayed slice 5's release behind
       another client's held load responses, which the repair no longer
       allows, so ``+test=modes`` failed.
     - minor
     - The case now delays slice 5 with a store that waits for its own
       load's fill.
     - ``+test=modes``
   * - RV-13
     - No document described the defer queue, the store retry register,
       fill replays, the new S0 order or the two new slice outputs.
     - minor
     - Fixed in the Specification, section 4, and the Interface
       Specification, section 7.
     - reading
   * - RV-14
     - Second design. A store parked while a power-down forces a drain is
       not covered by it. Once its client takes its responses it enters
       the buffer, nothing drains it, and ``pm_off_ack`` never rises.
     - serious
     - The second design was withdrawn.
     - the reviewer's simulation
   * - RV-15
     - Second design. A client that takes its responses but sends two
       requests to a slice that holds it still stops at its port head, and
       its release waits.
     - serious
     - Withdrawn with the second design. The fix of RV-10 lets one load of
       each client in, so two loads still stop the port.
     - the reviewer's simulation
   * - RV-16
     - Second design. A load miss and a store of one sector from a client
       that takes its responses, behind another client's parked store,
       wait at S0 and hold other clients' releases.
     - serious
     - Withdrawn with the second design.
     - the reviewer's simulation
   * - RV-17
     - Second design. The failed write of a parked store is charged to no
       release of its client, because another client's release marker
       clears the client from the slice's store set.
     - serious
     - Withdrawn with the second design.
     - the reviewer's simulation
   * - RV-18
     - Second design. A parked store broke the same-sector order between
       clients that the Interface Specification, section 8, gives.
     - minor
     - Withdrawn with the second design.
     - reading

The reviewers also checked, and found to hold: the store retry keeps every
later request behind the store, the victim way excludes locked ways, and a
retry write and a walker write of one sector do not both leave; a load or
store behind a load miss in its set is taken again and meets the miss
checks; an installed fill keeps stores out until its replay and keeps its
way; a snoop before a replay makes the replay miss and fetch again; a failed
fill's replay answers with the error bit; the defer queue's checks against
the miss entries, with one entry and one way to spare; and the queue's
sizing against the request path, five requests in the path and two granted
while the hold propagates. Not checked: the fabric link and power control
repairs beyond their own tests, a GPU or fabric reset in the middle of a
retry or a deferral, the worst-case defer queue occupancy by simulation,
the 4-slice build, timing, equivalence and gate-level runs.

7 Review of the Slice Request Buffer
====================================

The slice's client request buffer no longer passes a request from the
``req_`` ports straight to S0 when it is empty, so every request waits one
cycle in the buffer and the ports reach registers only. The change was
reviewed by the same method, by a reviewer who had no part in it. The
reviewer read the RTL, the plan and the documents, ran the testbench,
``make held-store``, ``make held-load``, ``make snoop-match`` and three more
random seeds, ran a bounded formal check of the buffer against a reference
FIFO to a depth of 30 cycles, and ran a case of 12 loads from each of three
clients into two slices while a fourth client held its responses. The RTL
had no fault. The findings, all in the documents, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-19
     - The Specification, section 4.2, said that the top's arbitration
       register feeds S0 directly, and its stage table had no request
       buffer.
     - minor
     - Section 4.2 now says that S0 takes the client request from the head
       of the slice's two-entry request buffer.
     - reading
   * - RV-20
     - The Specification, section 10.2, counted 8 cycles for the near
       slices and 9 at worst. The testbench measures 9 cycles on slices 1,
       2, 5 and 6 and 10 on slices 0, 3, 4 and 7, for every client.
     - minor
     - The count has the request buffer as edge 2, and gives 9 and 10
       cycles against the limit of 12.
     - ``+test=latency``
   * - RV-21
     - The README, the pending list and the records still gave 9 cycles
       and the slice's setup miss on the removed path.
     - minor
     - Updated with the figures of run 023.
     - reading
   * - RV-22
     - A comment in the slice said that the client set comes late from
       the port.
     - minor
     - Removed.
     - reading

The reviewer also checked, and found to hold: the buffer keeps first-in
first-out order, loses and repeats nothing, never accepts into a full
buffer, takes one request a cycle at a count of one, and is not ready during
reset and initialization; the checks against deferred loads read the same
entry as before; a deferral decided in one cycle acts on the same head in
the next; the drain trigger's count of requests ahead and the slice's idle
output are unchanged; the defer queue's sizing holds (at most 7 entries
were used in the flood case); and the crossbar reads only the registered
ready. Not checked: layout, gate-level runs, equivalence, mutants and the
4-slice build.

8 Review of the Dirty Sector Owners
===================================

Each slice keeps the clients whose stores a dirty sector holds in a 64 x 64
register file, one row a set, and each write-combining buffer entry keeps
the clients of its stores in flops. Every write to the fabric carries them
on ``mem_clients``, and the release engine charges a failed or poisoned
write to them and to the releases open in its slice. The change was
reviewed by the same method, by a reviewer who had no part in it. The
reviewer read the RTL, followed every path by which a store's bytes reach a
fabric write, ran the testbench (``make release-scope``, ``held-store``,
``held-load``, ``slices4``, ``+test=modes`` and random seeds 1, 2, 3, 7, 11,
19 and 23 at 8 slices and 7 and 15 at 4 slices, and more), and ran a random
check of the slice alone over about 55,000 writes that compared each
write's clients with the bytes it holds. No write carried fewer clients
than its bytes show, or an unknown value. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-23
     - A full store of client 2 over a dirty sector, or a full-mask merge
       into a buffer entry, of client 1 added client 2 and kept client 1,
       so client 1 was charged for a failed write that held none of its
       bytes.
     - minor
     - A full store writes the whole owner field, and a full-mask merge
       clears the entry's other clients. Partial stores that together
       overwrite an earlier store still leave its client in, because the
       owners are kept by sector, not by byte.
     - ``make release-scope`` (``overwritten_owner``)
   * - RV-24
     - A release open in a slice is charged for every write that leaves
       the slice before its marker, also a buffer write of another
       client's store taken after the release, forced out by a parked
       load.
     - minor
     - No change. The Interface Specification, section 8, leaves free
       whether a release covers a store of another client that reaches
       the slice after it, and a write that leaves before the release's
       marker is covered by it.
     - the reviewer's case
   * - RV-25
     - The owner register file makes 18 macros a slice and 144 in all,
       against the 136 that the requirements give.
     - serious
     - Kept, because the rule of the Interface Specification, section
       4.3, needs the owners of each of the 1,024 sectors of a slice, and
       4,096 flops do not fit the slice's locked outline. The
       Specification, sections 4.1 and 12, count the file, and the README
       lists the difference.
     - reading
   * - RV-26
     - The documents still described charging by slice and 17 macros a
       slice, and no layout had been run.
     - minor
     - Updated with the change, and laid out in run 024; the slice's whole
       sign-off run (024c) passes.
     - reading

The reviewer also checked, and found to hold: the store retry register
keeps its own store's client; a victim's owners cannot change before its
eviction reads them; snoops touch no owner; a GPU reset clears the dirty
bits, so the first store to dirty a sector writes its whole field; a
fabric reset charges each outstanding write's clients and the active
releases; the owner file's read of S1 takes a store of S2 in the same
cycle; and ``mem_clients`` passes the clamps, the half merges and the
outstanding-write table unchanged at 8 and 4 slices. Not checked: how the
real macro behaves when one row is read and written in the same cycle (the
project's model returns the old data), and overcharges under random
traffic, which the random test does not count.

9 Review of the Port Load Tables
================================

Each client port keeps its unanswered loads by slice, sector address and
``req_id``, and a store to the sector of such a load waits at the head of
its port instead of at the slice's first stage. The change was reviewed by
the same method, by a reviewer who had no part in it, on its first version,
in which an entry ended when the load's response left the slice. The
reviewer read the RTL, the plan and the documents, ran the testbench at 8
slices (``workload``, ``latency``, ``reset_gpu``, ``reset_fabric``,
``power``, ``random``, ``ordering``, ``limits`` and eight directed cases),
``make held-own-store``, ``make held-own-release``, ``make slices4`` and the
four-state reset check, and drove the crossbar alone from a unit testbench
whose stand-in slices flag any store that arrives while a load of its
client and sector is held there, over three seeds at 8 and 4 slices with
random ready and response stalls of up to 500 cycles. No store passed such
a load, and the unit testbench caught copies without the first-cycle wait
and without the gate. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-27
     - Client 2's load of a sector that the cache holds queues behind six
       responses of client 3, which holds ``rsp_ready`` at 0. Client 2
       then stores that sector and releases. The entry lasts until the
       response leaves the slice, so the store and the release wait for
       client 3, although the slice holds no store behind a load that it
       has read.
     - serious
     - Each slice pulses ``ctl_read_valid`` with the client and ``req_id``
       of every load read into its response queue, and the port ends the
       entry there, so the port holds a store exactly as long as the slice
       would.
     - ``make held-own-store`` (``held_hit_release``, which fails on the
       first version)
   * - RV-28
     - Each client alternates a load of a held sector and a full store to
       the same slice. The first version gave 30.2 bytes a cycle with the
       store to the sector just loaded and 85.4 with the store to another
       sector of that slice, against 128 before the change. The workload
       sends no such pairs and still measures 128.
     - serious
     - Partly mended: with RV-27 the store to the loaded sector waits only
       until the slice reads the load. The registered compare still costs
       a store one cycle at the head where its client has an entry for its
       slice. Both costs are stated in the Interface Specification, section
       4.5, and listed in the Integration Notes, section 11.
     - the reviewer's case, not rerun on the final version
   * - RV-29
     - Two loads of one client to one slice carry the same ``req_id``. The
       first read ends both entries, and the second, which matches none,
       took the slice's count of loads beyond the entries from 0 to 63, so
       every later store of the client to that slice waited until a GPU
       reset.
     - serious
     - The count stays at zero on a read that matches no entry. The
       Interface Specification, section 4.5, states that the wait holds
       only for distinct ``req_id`` values and what follows otherwise.
     - reading; the reviewer's unit testbench ran on the first version
   * - RV-30
     - The documents gave the wait by internal events, said that a store
       never reaches a slice behind such a load, and cited a run record
       that did not exist yet. The comment over the table was long.
     - minor
     - The Interface Specification states the wait at the ports and the
       ``req_id`` condition, the Specification says what holds with a
       repeated ``req_id``, the comment is two sentences, and run 027 has
       its record.
     - reading

The reviewer also checked, and found to hold: no client other than the
storing one waits; a load granted in one cycle gates a store that heads the
port in the next; the slice decode at 4 slices; the count cannot pass 63
with distinct identifiers, since a client has at most 64 unanswered loads;
and GPU reset, fabric reset and power-down leave no entry behind. Not
checked by the reviewer: gate-level netlists, timing and area of the
tables, other random seeds, mutants and the protocol models. The final
version with ``ctl_read_valid`` was run through the testbench's sign-off
runs, ``make held-own-store``, ``held-store``, ``held-load``,
``release-scope``, ``snoop-match``, ``slices4``, ``poison``,
``owner-check`` and ``reset-pulse``, but not through the reviewer's unit
testbench.

10 Review of Filled Entries for Loads Without Room
==================================================

The client ports no longer keep their unanswered loads. A load needs no
response room: one that hits without room takes a miss entry filled at
once, and a store to the sector of a filled entry of its own client goes to
the write-combining buffer alone, so the bank keeps the load's data. Miss
entries are kept for each client, and the defer queue offers the oldest load
of a client that may take an entry. The change was reviewed twice by the
same method, each time by a reviewer who had no part in it and read only the
requirements and the plan (the Specification, section 4, and the Interface
Specification, sections 4, 7 and 8). The first review (RV-31 to RV-39) was
of the first version, the second (RV-41 to RV-48) of the version revised
for it. RV-40 was found by the testbench case written for RV-34. Each case
named below is a phase of the testbench's ``pinned`` test, run at 8 and 4
slices.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-31
     - A store waits at S0 for a deferred load of its own client and sector
       that waits on the holding client: the holding client's own store
       sent before its requests were stopped, a client with two unread
       loads, or a client that loads a sector twice. The slice stops.
     - serious
     - Such a load is offered first and takes any free entry and way, and a
       client's second load of a sector freezes its first one's entry and
       reads or takes an entry of its own instead of waiting. Where no
       entry or way is free, or the load waits behind a dropping entry, the
       store still waits (RV-42).
     - ``pinned_own_store``, ``pinned_two_loads_hits``,
       ``pinned_two_loads_misses``, ``pinned_repeated_load``
   * - RV-32
     - A load waits at S0 for a dropping entry of another client, or for a
       pending entry that then fills without room, and the slice's later
       requests wait on the holding client.
     - serious
     - A load that waits for a dropping entry is deferred after 16 cycles,
       and a wait on a pending entry ends when its fill arrives.
     - ``pinned_dropping_sector``
   * - RV-33
     - A fill that a snoop marked arrives without room, is not installed,
       and the store behind it goes ahead, so the load's replay returns its
       own client's later store.
     - serious
     - Such a fill is installed for its load alone and its entry drops the
       sector after the replay.
     - ``pinned_snooped_fill``
   * - RV-34
     - A diverted store moved a dirty sector into its buffer entry while a
       release's drain walk was past the buffer, so the release was
       answered before that sector was written.
     - serious
     - The dirty sector is written on the memory channel first, as the
       walker would write it, with its owners.
     - ``pinned_walk_store_1``, ``pinned_walk_store_12``
   * - RV-35
     - Counting loads in S1 and S2 against one entry a client in a set gave
       two requests in three cycles to a client alternating loads and
       stores of one set.
     - serious
     - Entries of one line count once, and a load in S1 that takes an entry
       retakes the request behind it in the same set.
     - ``pinned_rate_one_sector``, ``pinned_rate_two_lines``
   * - RV-36
     - A full-sector write-back store that misses where all four ways of
       its set are locked had no stated outcome.
     - serious
     - It merges into the buffer as a write-through store (stated).
     - ``pinned_locked_set``
   * - RV-37
     - A drop mark set by a snoop did not divert later stores, and the drop
       could clear a dirty sector.
     - minor
     - Every drop mark diverts stores, and a drop leaves a dirty sector.
     - ``pinned_snoop_mark``
   * - RV-38
     - An error mark from a failed diverted write could reach a filled
       entry and give its load ``rsp_error``.
     - minor
     - None needed: the mark is read only when a fill arrives.
     - reading
   * - RV-39
     - The Interface Specification, sections 4.5, 7 and 8, still described
       the port tables and ``ctl_read_valid``.
     - minor
     - Rewritten.
     - reading
   * - RV-40
     - A diverted store's memory-channel reservation from S1 and one made
       at S0 in the same cycle counted once, so the memory queue overflowed
       and a release walk's writes of four sets were lost.
     - serious
     - Both are counted.
     - ``pinned_walk_store_12``
   * - RV-41
     - The holding client's own load waits at S0 for room with the defer
       queue empty, and the slice's later requests, another client's
       release among them, wait behind it.
     - serious
     - Such a load is deferred after 16 cycles, as a load that lacks an
       entry is, and the queue offers it only when there is room (stated;
       the RTL already did so).
     - ``pinned_holder_loads``
   * - RV-42
     - A store waits at S0 for a deferred load of its own client and sector
       that cannot leave the queue while the holding client holds: behind
       another client's dropping entry of the sector, with no miss entry
       free, with every way of the set locked, or as the holding client's
       own store with no entry free. The slice's later requests wait.
     - serious
     - Not mended. A mend would need storage for the deferred load's sector
       apart from the bank. Listed as a failure against the Interface
       Specification, section 4.5.
     - ``pinned_behind_dropping`` and ``pinned_full_entries`` (test
       ``pinned_open``, which fails)
   * - RV-43
     - A freeze read as a property of the sector outlives its entry, so a
       later store is diverted with no entry to drop the sector, and the
       stale sector stays.
     - serious
     - The freeze is a flag of the entry and ends with it (stated).
     - ``pinned_freeze_replay``
   * - RV-44
     - Counting every load in S1 and S2 against the kept entries at S0
       throttled a client's hits to one in three cycles, or to none, while
       it had three to five misses outstanding, and a hit under a miss of
       the same client and set waited for the fill.
     - serious
     - S0 admits a load on the free entries and ways alone and carries the
       client's permission to S2. A load that needs an entry it may not take
       goes from S2 into the defer queue.
     - ``pinned_hits_under_3_misses_client0`` to ``_5_``,
       ``pinned_hits_under_5_misses_client1``, ``pinned_hit_under_miss``
   * - RV-45
     - The Specification, section 4.4, gave the wait on a pending entry as
       ending at its answer, and contradicted the freeze.
     - minor
     - Rewritten: the wait ends at the fill.
     - reading
   * - RV-46
     - The Interface Specification, section 4.5, said that each other client
       keeps an entry and a way of every set.
     - minor
     - Rewritten: a client with no entry keeps one, and a way of a set where
       it holds none.
     - reading
   * - RV-47
     - A short lack of response room lets a hot sector's load take a filled
       entry, and a store behind it then drops the sector, which costs a
       fabric write and read.
     - minor
     - Not changed; listed in the Integration Notes, section 11.
     - reading
   * - RV-48
     - The early write of a dirty sector before a diverted store fails at
       its Comp. The sector is dropped, and a later load parked on the
       buffer entry reads memory without the failed bytes and without
       ``rsp_error``.
     - minor
     - Not changed; a victim's write has the same weakness. Listed in the
       Integration Notes, section 11.
     - reading

The reviewers also worked, and found to hold: the holding client's 20
misses with another client's miss, store and release; stores over a dirty
sector and a third client's store between load and store; partial and
write-through diverted stores; snoops before, after and during the fill and
the diverted write; the write-through switch and a forced drain over frozen
and dirty sectors; the buffer over 48 and at 64 live entries; fills of other
slices; power-down while a client holds, which waits as the Interface
Specification, section 10, allows; resets; the count of five entries for one
client; and the defer queue's bound. Not checked by the reviewers: the RTL,
gate-level netlists, timing and area.
