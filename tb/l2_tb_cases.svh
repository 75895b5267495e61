// =============================================================================
// l2_tb_cases.svh : directed cases on chosen sectors and sequences
// =============================================================================

// ===========================================================================
// Steps of the directed cases
// ===========================================================================

int probes = 0;

function automatic void phase(string name);
  $display("phase %s at %0.3f ns", name, $realtime);
endfunction

function automatic void check_case(bit condition, string name, string message);
  if (!condition) begin
    fail({name, ": ", message});
  end
endfunction

function automatic sector_t owned_sector(int client, int slice, int set, int start, int index);
  return sector_of(make_addr(owned_tag(client, slice, set, start), set, slice, index));
endfunction

function automatic bit [255:0] merged(bit [255:0] old_data, Request store);
  bit [255:0] data;
  data = old_data;
  for (int b = 0; b < SECTOR_BYTES; b++) begin
    if (store.mask[b]) begin
      data[8*b +: 8] = store.data[8*b +: 8];
    end
  end
  return data;
endfunction

task automatic wait_done(Request request, int limit_cycles, string name);
  int waited;
  waited = 0;
  while (!request.done && waited < limit_cycles) begin
    @(posedge clk_gpu);
    waited++;
  end
  if (!request.done) begin
    fail($sformatf("%s: op %0d to %h not answered within %0d cycles", name, request.op, request.addr, limit_cycles));
  end
endtask

task automatic wait_writes(sector_t sector, int count, int limit_cycles, string name);
  int waited;
  waited = 0;
  while (count_writes(sector) < count && waited < limit_cycles) begin
    @(posedge clk_gpu);
    waited++;
  end
  if (count_writes(sector) < count) begin
    fail($sformatf("%s: %0d writes to %h expected within %0d cycles, saw %0d", name, count, addr_of_sector(sector),
                   limit_cycles, count_writes(sector)));
  end
endtask

task automatic wait_reads(sector_t sector, int count, int limit_cycles, string name);
  int waited;
  waited = 0;
  while (count_reads(sector) < count && waited < limit_cycles) begin
    @(posedge clk_gpu);
    waited++;
  end
  if (count_reads(sector) < count) begin
    fail($sformatf("%s: %0d reads of %h expected within %0d cycles, saw %0d", name, count, addr_of_sector(sector),
                   limit_cycles, count_reads(sector)));
  end
endtask

// Full write-back stores to 56 fresh sectors of one slice. In write-through
// mode the buffer passes 48 live entries and drains without a release, and in
// write-back mode nothing leaves an empty slice.
task automatic probe_mode(bit write_through, string name);
  longint  writes;
  sector_t sector;
  writes = writes_seen;
  probes++;
  for (int i = 0; i < 56; i++) begin
    sector = owned_sector(0, 7, 2 + i / 4, 11000 + 200 * probes, i % 4);
    push(0, make_store(0, sector, '1, 1'b0));
  end
  wait_clients(8000);
  gpu_cycles(400);
  if (write_through) begin
    check_case(writes_seen > writes, name, "56 stores to one slice left no write on the fabric, so the mode in effect is not write-through");
  end else begin
    check_case(writes_seen == writes, name, $sformatf("56 write-back stores to an empty slice wrote %0d sectors, so the mode in effect is not write-back",
                                                      writes_seen - writes));
  end
endtask

// ===========================================================================
// Releases
// ===========================================================================

// Comps of a buffer write and of a dirty bank sector held back in turn
task automatic case_release_before_ack();
  string   name;
  sector_t buffered;
  sector_t dirty;
  Request  release_request;
  int      buffered_writes;
  int      dirty_writes;
  name            = "release_before_ack";
  phase(name);
  buffered        = owned_sector(1, 3, 52, 9000, 2);
  dirty           = owned_sector(1, 5, 52, 9050, 0);
  buffered_writes = count_writes(buffered);
  dirty_writes    = count_writes(dirty);
  held_comps[buffered] = 1'b1;
  held_comps[dirty]    = 1'b1;
  push(1, make_store(1, dirty, '1, 1'b0));
  push(1, make_store(1, buffered, 32'h00FF_FF00, 1'b1));
  release_request = make_release();
  push(1, release_request);
  wait_writes(buffered, buffered_writes + 1, 4000, name);
  wait_writes(dirty, dirty_writes + 1, 4000, name);
  gpu_cycles(500);
  check_case(!release_request.done, name, "release answered while the Comps of both its writes are held back");
  held_comps.delete(buffered);
  gpu_cycles(500);
  check_case(!release_request.done, name, $sformatf("release answered while the Comp of its write to %h is held back", addr_of_sector(dirty)));
  held_comps.delete(dirty);
  wait_done(release_request, 4000, name);
endtask

// A release of 32 writes waits for the last Comp, whichever entry it holds.
// Each round holds another table entry back, so every entry is the last once.
task automatic case_release_each_entry();
  string  name;
  Request release_request;
  int     held;
  int     waited;
  name = "release_each_entry";
  phase(name);
  for (int round = 0; round < 32; round++) begin
    knobs.comp_hold = 1;
    for (int i = 0; i < 32; i++) begin
      push(3, make_store(3, owned_sector(3, i % NUM_SLICES, 45, 12600 + 40 * (round % 4), i / NUM_SLICES), '1, 1'b1));
    end
    release_request = make_release();
    push(3, release_request);
    waited = 0;
    while (outstanding_writes < 32 && waited < 4000) begin
      @(posedge clk_gpu);
      waited++;
    end
    held = (16 + 15 * round) % 32;
    while (!u_fabric.write_txnid_outstanding(held % 32) && held < 63) begin
      held++;
    end
    held_txnid      = held % 32;
    knobs.comp_hold = 0;

    // Every other Comp has left the fabric, and the design had time to act on it
    waited = 0;
    while (outstanding_writes > 1 && waited < 4000) begin
      @(posedge clk_gpu);
      waited++;
    end
    gpu_cycles(150);
    check_case(outstanding_writes == 1, name, $sformatf("%0d writes outstanding besides the one held back", outstanding_writes - 1));
    check_case(!release_request.done, name, $sformatf("release answered while the Comp of write txnid %02h is held back", held_txnid));
    held_txnid = -1;
    wait_done(release_request, 4000, name);
  end
endtask

// Comp flits whose txnid is not outstanding are dropped (Interface
// Specification, section 5.4). With the Comps of all 32 table entries held
// back, the fabric sends one Comp for every txnid from 20 to FF, the read
// txnids among them, each with another resp value. None may answer the
// release, each must give its credit back, and the held Comps then answer it
// without an error.
task automatic case_stray_comps();
  string  name;
  Request release_request;
  int     waited;
  longint sent_before;
  name = "stray_comps";
  phase(name);
  knobs.comp_hold = 1;
  for (int i = 0; i < 32; i++) begin
    push(2, make_store(2, owned_sector(2, i % NUM_SLICES, 44 + i / (4 * NUM_SLICES), 14000, (i / NUM_SLICES) % 4), '1, 1'b1));
  end
  release_request = make_release();
  push(2, release_request);
  waited = 0;
  while (outstanding_writes < 32 && waited < 4000) begin
    @(posedge clk_gpu);
    waited++;
  end
  check_case(outstanding_writes == 32, name, $sformatf("%0d writes outstanding where 32 are expected", outstanding_writes));
  sent_before = stray_comps_sent;
  for (int txnid = 8'h20; txnid < 256; txnid++) begin
    stray_comps.push_back({8'(txnid), 2'(txnid % 4)});
  end
  waited = 0;
  while (stray_comps.size() > 0 && waited < 4000) begin
    @(posedge clk_gpu);
    waited++;
  end
  check_case(stray_comps_sent - sent_before == 224, name,
             $sformatf("%0d of 224 stray Comps sent within 4000 cycles: the design kept their credits", stray_comps_sent - sent_before));
  stray_comps.delete();
  gpu_cycles(150);
  check_case(!release_request.done, name, "release answered by Comps whose txnid is not outstanding");
  knobs.comp_hold = 0;
  wait_done(release_request, 4000, name);
  check_case(!release_request.error, name, "release returned rsp_error after stray Comps with error responses");
endtask

// A second release, and a load behind it, wait for the first release
task automatic case_second_release();
  string   name;
  sector_t sector;
  Request  first;
  Request  second;
  Request  later;
  int      writes;
  name   = "second_release";
  phase(name);
  sector = owned_sector(2, 4, 53, 9100, 1);
  writes = count_writes(sector);
  held_comps[sector] = 1'b1;
  first  = make_release();
  second = make_release();
  later  = make_load(owned_sector(2, 0, 53, 9150, 3));
  push(2, make_store(2, sector, '1, 1'b0));
  push(2, first);
  push(2, second);
  push(2, later);
  wait_writes(sector, writes + 1, 4000, name);
  gpu_cycles(500);
  check_case(!first.done, name, "first release answered while the Comp of its write is held back");
  check_case(!second.done, name, "second release answered before the first");
  check_case(!later.done, name, "load behind the second release answered before the first release");
  held_comps.delete(sector);
  wait_done(second, 4000, name);
  wait_done(later, 4000, name);
  check_case(first.done && first.t_response < second.t_response, name, "second release answered before the first");
endtask

// Markers that reach the release engine ahead of the release itself
task automatic case_marker_before_start();
  string   name;
  sector_t pending;
  Request  release_request;
  Request  load;
  int      reads;
  name = "marker_before_start";
  phase(name);
  wait_clients(20000);
  release_request = make_release();
  push(3, release_request);
  wait_done(release_request, 2000, name);
  for (int i = 0; i < 24; i++) begin
    push(3, make_store(3, owned_sector(3, 5, 54 + i / 8, 9200, i % 4), '1, 1'b0));
  end
  release_request = make_release();
  push(3, release_request);
  wait_done(release_request, 4000, name);

  // Slice 5 takes the release late. A store waits at its S0 for the fill of
  // another client's load, which the fabric holds back, and six stores
  // behind it fill the request stages, so the markers of the other slices
  // arrive before the release starts. The load is client 1's, because a
  // store behind an unanswered load of its own client to that sector waits
  // in its port and never reaches S0.
  pending = owned_sector(0, 5, 57, 46000, 0);
  reads   = count_reads(pending);
  load    = make_load(pending);
  held_reads[pending] = 1'b1;
  push(1, load);
  wait_reads(pending, reads + 1, 2000, name);
  push(0, make_store(0, pending, '1, 1'b0));
  for (int i = 0; i < 6; i++) begin
    push(0, make_store(0, owned_sector(0, 5, 58 + i / 4, 46000, i % 4), '1, 1'b0));
  end
  gpu_cycles(50);
  release_request = make_release();
  push(3, release_request);
  gpu_cycles(300);
  check_case(!release_request.done, name, "release answered while slice 5 has not taken it");
  held_reads.delete(pending);
  wait_done(release_request, 4000, name);
  wait_done(load, 4000, name);
endtask

// Comp error on a write that a threshold drain sent before the release
task automatic case_poison_before_release();
  string   name;
  sector_t first;
  sector_t sector;
  Request  release_request;
  int      writes;
  name   = "poison_before_release";
  phase(name);
  first  = owned_sector(0, 7, 2, 9250, 0);
  writes = count_writes(first);
  failed_writes[first] = 1'b1;
  for (int i = 0; i < 56; i++) begin
    sector = owned_sector(0, 7, 2 + i / 4, 9250, i % 4);
    push(0, make_store(0, sector, '1, 1'b1));
  end
  wait_writes(first, writes + 1, 6000, name);
  wait_clients(6000);
  gpu_cycles(200);
  release_request = make_release();
  push(0, release_request);
  wait_done(release_request, 6000, name);
  check_case(release_request.error, name, $sformatf("release answered without rsp_error, though its store to %h was written by a threshold drain and acknowledged with an error",
                                            addr_of_sector(first)));
  failed_writes.delete();
endtask

// ===========================================================================
// Writes and reads of one sector
// ===========================================================================

// Two drains of one sector: the second write waits for the first Comp
task automatic case_same_sector_writes();
  string   name;
  sector_t sector;
  Request  first;
  Request  second;
  Request  load;
  Request  last_store;
  int      writes;
  name   = "same_sector_writes";
  phase(name);
  sector = owned_sector(0, 2, 55, 9300, 0);
  writes = count_writes(sector);
  held_comps[sector] = 1'b1;
  first = make_release();
  push(0, make_store(0, sector, '1, 1'b1));
  push(0, first);
  wait_writes(sector, writes + 1, 4000, name);
  last_store = make_store(0, sector, '1, 1'b1);
  push(0, last_store);
  wait_accepted(last_store, 2000);
  gpu_cycles(30);
  second = make_release();
  push(1, second);
  gpu_cycles(500);
  check_case(count_writes(sector) == writes + 1, name, $sformatf("second write to %h issued while the first waits for its Comp", addr_of_sector(sector)));
  check_case(!first.done, name, "release answered while the Comp of its write is held back");
  held_comps.delete(sector);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  load = make_load(sector);
  push(0, make_release());
  push(0, load);
  wait_done(load, 4000, name);
  check_case(count_writes(sector) == writes + 2, name, $sformatf("%0d writes to %h, expected 2", count_writes(sector) - writes, addr_of_sector(sector)));
  check_case(load.rdata == last_store.data, name, "load after both writes does not return the second store");
endtask

// Load of a sector whose buffer write waits for its Comp
task automatic case_read_behind_write();
  string   name;
  sector_t sector;
  Request  store;
  Request  load;
  int      writes;
  int      reads;
  name   = "read_behind_write";
  phase(name);
  sector = owned_sector(2, 7, 53, 13000, 2);
  writes = count_writes(sector);
  reads  = count_reads(sector);
  held_comps[sector] = 1'b1;
  store = make_store(2, sector, '1, 1'b1);
  load  = make_load(sector);
  push(2, store);
  push(2, make_release());
  wait_writes(sector, writes + 1, 4000, name);
  push(2, load);
  gpu_cycles(400);
  check_case(count_reads(sector) == reads, name, "read of the sector issued while its write waits for its Comp");
  check_case(!load.done, name, "load answered while the write of its sector waits for its Comp");
  held_comps.delete(sector);
  wait_done(load, 4000, name);
  check_case(load.rdata == store.data, name, "load after the Comp does not return the store");
endtask

// A store to an entry whose drain is issued takes a new entry
task automatic case_store_closed_entry();
  string   name;
  sector_t sector;
  Request  first_store;
  Request  last_store;
  Request  first;
  Request  second;
  Request  load;
  Request  other;
  int      writes;
  bit [255:0] expected;
  name   = "store_closed_entry";
  phase(name);
  sector = owned_sector(0, 6, 56, 9400, 3);
  writes = count_writes(sector);
  held_comps[sector] = 1'b1;
  first_store = make_store(0, sector, 32'h0000_FFFF, 1'b1);
  first       = make_release();
  push(0, first_store);
  push(0, first);
  wait_writes(sector, writes + 1, 4000, name);
  last_store = make_store(0, sector, 32'hFFFF_0000, 1'b1);
  push(0, last_store);
  wait_accepted(last_store, 2000);
  gpu_cycles(40);
  held_comps.delete(sector);
  wait_done(first, 4000, name);
  second = make_release();
  load   = make_load(sector);
  other  = make_load(sector);
  push(0, second);
  push(0, load);
  wait_done(load, 4000, name);
  push(2, other);
  wait_done(other, 4000, name);
  expected = merged(merged(model.read_fabric(sector), first_store), last_store);
  check_case(count_writes(sector) == writes + 2, name, $sformatf("%0d writes to %h, expected 2", count_writes(sector) - writes, addr_of_sector(sector)));
  check_case(load.rdata == expected, name, "load after the second release lost bytes of the store to the closed entry");
  check_case(other.rdata == expected, name, "another client's load lost bytes of the store to the closed entry");
endtask

// A dirty victim with its Comp held back, then a load of that sector
task automatic case_victim_then_fill();
  string   name;
  sector_t dirty;
  Request  store;
  Request  load;
  int      writes;
  int      reads;
  name   = "victim_then_fill";
  phase(name);
  dirty  = owned_sector(1, 5, 57, 9500, 2);
  writes = count_writes(dirty);
  held_comps[dirty] = 1'b1;
  store = make_store(1, dirty, '1, 1'b0);
  push(1, store);
  for (int t = 0; t < 8; t++) begin
    push(1, make_load(sector_of(make_addr(9600 + t, 57, 5, 2))));
  end
  wait_writes(dirty, writes + 1, 6000, name);
  reads = count_reads(dirty);
  load  = make_load(dirty);
  push(1, load);
  gpu_cycles(500);
  check_case(!load.done, name, $sformatf("load of %h answered while the victim write of that sector waits for its Comp", addr_of_sector(dirty)));
  check_case(count_reads(dirty) == reads, name, "fill read issued ahead of the Comp of the victim write");
  held_comps.delete(dirty);
  wait_done(load, 4000, name);
  check_case(load.rdata == store.data, name, "load after the victim write does not return the evicted store");
endtask

// Full write-back store, partial write-through store, release: one full write
task automatic case_wt_store_dirty();
  string   name;
  sector_t sector;
  Request  full;
  Request  partial;
  Request  release_request;
  int      writes;
  name    = "wt_store_dirty";
  phase(name);
  sector  = owned_sector(2, 6, 58, 9700, 1);
  writes  = count_writes(sector);
  full    = make_store(2, sector, '1, 1'b0);
  partial = make_store(2, sector, 32'h0000_FF00, 1'b1);
  release_request = make_release();
  push(2, full);
  push(2, partial);
  push(2, release_request);
  wait_done(release_request, 4000, name);
  check_case(count_writes(sector) == writes + 1, name, $sformatf("%0d writes to %h, expected one write of the dirty sector",
                                                                count_writes(sector) - writes, addr_of_sector(sector)));
  check_case(last_write_opcode[sector] == 3, name, "the dirty sector left as a partial write");
  check_case(model.read_fabric(sector) == merged(full.data, partial), name, "fabric memory does not hold both stores after the release");

  // The same after a switch to write-through in mid-drain
  sector  = owned_sector(2, 6, 58, 9750, 2);
  full    = make_store(2, sector, '1, 1'b0);
  partial = make_store(2, sector, 32'h00F0_0F00, 1'b1);
  release_request = make_release();
  push(2, full);
  wait_accepted(full, 2000);
  send_config(1'b1);
  push(2, partial);
  push(2, release_request);
  wait_done(release_request, 4000, name);
  check_case(model.read_fabric(sector) == merged(full.data, partial), name, "after a switch to write-through, fabric memory does not hold both stores");
  send_config(1'b0);
  fabric_cycles(50);
endtask

// Store behind a load whose fill is held back
task automatic case_store_pending_fill();
  string   name;
  sector_t sector;
  Request  first;
  Request  store;
  Request  second;
  Request  release_request;
  Request  other;
  int      reads;
  int      writes;
  name   = "store_pending_fill";
  phase(name);
  sector = owned_sector(3, 2, 59, 9800, 0);
  reads  = count_reads(sector);
  writes = count_writes(sector);
  held_reads[sector] = 1'b1;
  first = make_load(sector);
  push(3, first);
  wait_reads(sector, reads + 1, 3000, name);
  store  = make_store(3, sector, 32'h00FF_00FF, 1'b1);
  second = make_load(sector);
  push(3, store);
  push(3, second);
  gpu_cycles(300);
  check_case(!second.done, name, "load behind a store answered while the fill of their sector is held back");
  check_case(count_writes(sector) == writes, name, "write of the store issued while the fill of its sector is pending");
  held_reads.delete(sector);
  wait_done(second, 4000, name);
  check_case(first.done, name, "load that missed not answered before a later load of its sector");
  check_case(second.rdata == merged(first.rdata, store), name, "load after the store returned data without it, so the fill overwrote the store");
  release_request = make_release();
  push(3, release_request);
  wait_done(release_request, 4000, name);
  other = make_load(sector);
  push(0, other);
  wait_done(other, 4000, name);
  check_case(other.rdata == second.rdata, name, "another client's load after the release does not see the store");
endtask

// Partial write-back store to a clean sector beside bytes of the outside agent
task automatic case_partial_beside_agent();
  string     name;
  line_t     line;
  sector_t   sector;
  Request    load;
  Request    store;
  Request    release_request;
  bit [31:0] mask;
  int        writes;
  name   = "partial_beside_agent";
  phase(name);
  line   = line_of_sector(sector_of(make_addr(kind_tag(KIND_MIX_AGENT, 3, 62, 10100), 62, 3, 0)));
  sector = sector_in_line(line, 1);
  mask   = owned_mask(sector, 1);
  load   = make_load(sector);
  push(0, load);
  wait_done(load, 4000, name);
  u_fabric.agent_write_line(line, 1'b0);
  writes  = count_writes(sector);
  store   = make_store(1, sector, mask, 1'b0);
  release_request = make_release();
  push(1, store);
  push(1, release_request);
  wait_done(release_request, 4000, name);
  check_case(count_writes(sector) == writes + 1, name, $sformatf("%0d writes to %h, expected one", count_writes(sector) - writes, addr_of_sector(sector)));
  check_case(last_write_enables[sector] == mask, name, $sformatf("write of a partial store to a clean sector enables bytes %h, the store wrote %h",
                                                                 last_write_enables[sector], mask));
  release_request = make_release();
  push(1, release_request);
  wait_done(release_request, 4000, name);
  check_case(count_writes(sector) == writes + 1, name, "a partial store left the sector dirty, so a second release wrote it again");
endtask

// Partial stores just ahead of the drain walker's read of their sector
task automatic case_partial_before_drain();
  string   name;
  sector_t sectors[8];
  Request  full[8];
  Request  partial[8];
  Request  releases[8];
  sector_t walked[64];
  Request  walk_full[64];
  Request  walk_partial[16];
  int      c;
  name = "partial_before_drain";
  phase(name);
  for (int round = 0; round < 8; round++) begin
    c               = round % NUM_CLIENTS;
    sectors[round]  = owned_sector(c, round, 63, 10200 + 16 * round, round % 4);
    full[round]     = make_store(c, sectors[round], '1, 1'b0);
    partial[round]  = make_store(c, sectors[round], 32'h0FF0_0000 >> (3 * round), 1'b0);
    releases[round] = make_release();
  end
  for (int round = 0; round < 8; round++) begin
    c = round % NUM_CLIENTS;
    push(c, full[round]);
    push(c, partial[round]);
    push(c, releases[round]);
  end
  for (int round = 0; round < 8; round++) begin
    wait_done(releases[round], 4000, name);
    check_case(model.read_fabric(sectors[round]) == merged(full[round].data, partial[round]), name,
               $sformatf("drain of %h sent data without the partial store just ahead of it", addr_of_sector(sectors[round])));
  end

  // Partial stores right behind a release run beside the walk that it
  // starts. Every set from 0 holds a dirty line, and every partial store is
  // to sector 0, so that the one let in between two sets meets the walk's
  // first bank read of the next set.
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < 64; i++) begin
      walked[i]    = owned_sector(0, 2 + 4 * round, i / 4, 14000 + 64 * round, i % 4);
      walk_full[i] = make_store(0, walked[i], '1, 1'b0);
      push(0, walk_full[i]);
    end
    wait_clients(4000);
    push(0, make_release());
    for (int i = 0; i < 16; i++) begin
      walk_partial[i] = make_store(0, walked[4 * i], 32'h0000_0FF0 << (i % 5), 1'b0);
      push(0, walk_partial[i]);
    end
    releases[0] = make_release();
    push(0, releases[0]);
    wait_done(releases[0], 6000, name);
    for (int i = 0; i < 16; i++) begin
      check_case(model.read_fabric(walked[4 * i]) == merged(walk_full[4 * i].data, walk_partial[i]), name,
                 $sformatf("fabric memory at %h lacks a partial store made while the walk of its release ran", addr_of_sector(walked[4 * i])));
    end
  end
endtask

// Partial write-back stores to absent sectors, each followed by a release
task automatic case_partial_miss_release();
  string      name;
  sector_t    sectors[4];
  Request     partial[4];
  Request     releases[4];
  bit [255:0] earlier[4];
  name = "partial_miss_release";
  phase(name);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    sectors[c]  = owned_sector(c, 2 * c + 1, 39, 10250, c);
    earlier[c]   = model.read_fabric(sectors[c]);
    partial[c]  = make_store(c, sectors[c], 32'h00FF_F000 << c, 1'b0);
    releases[c] = make_release();
    push(c, partial[c]);
    push(c, releases[c]);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_done(releases[c], 4000, name);
    check_case(model.read_fabric(sectors[c]) == merged(earlier[c], partial[c]), name,
               $sformatf("release returned before the partial store to the absent sector %h reached the fabric", addr_of_sector(sectors[c])));
  end
endtask

// ===========================================================================
// Snoops
// ===========================================================================

// Fabric write and invalidating snoop, then every sector of the line is new
task automatic case_snoop_new_data();
  string   name;
  line_t   line;
  Request  loads[4];
  name = "snoop_new_data";
  phase(name);
  line = line_of_sector(sector_of(make_addr(kind_tag(KIND_AGENT, 1, 61, 10000), 61, 1, 0)));
  for (int s = 0; s < 4; s++) begin
    loads[s] = make_load(sector_in_line(line, s));
    push(2, loads[s]);
  end
  for (int s = 0; s < 4; s++) begin
    wait_done(loads[s], 4000, name);
  end
  u_fabric.agent_write_line(line, 1'b1);
  wait_snoops(4000);
  for (int s = 0; s < 4; s++) begin
    loads[s] = make_load(sector_in_line(line, s));
    push(3, loads[s]);
  end
  for (int s = 0; s < 4; s++) begin
    wait_done(loads[s], 4000, name);
    check_case(loads[s].rdata == model.read_fabric(sector_in_line(line, s)), name,
               $sformatf("load of %h after the invalidating snoop returned the old line", addr_of_sector(sector_in_line(line, s))));
  end
endtask

// Seven misses held in a slice, five of one client and one each of two
// others, the most that leaves the last entry to the fourth client, whose
// load then parks on a buffer entry. Four slices at a time, because the
// read table holds 32 reads.
task automatic case_load_parks_last_entry();
  string   name;
  sector_t held[$];
  sector_t sector;
  Request  stores[NUM_SLICES];
  Request  loads[NUM_SLICES];
  int      client;
  name = "load_parks_last_entry";
  phase(name);
  for (int half = 0; half < NUM_SLICES / 4; half++) begin
    held.delete();
    for (int s = 4 * half; s < 4 * half + 4; s++) begin
      for (int k = 0; k < 7; k++) begin
        sector = sector_of(make_addr(12800 + k, 40 + k, s, k % 4));
        held.push_back(sector);
        held_reads[sector] = 1'b1;
        push((s + (k < 5 ? 0 : k - 3)) % NUM_CLIENTS, make_load(sector));
      end
    end
    foreach (held[i]) begin
      wait_reads(held[i], 1, 4000, name);
    end
    for (int s = 4 * half; s < 4 * half + 4; s++) begin
      client    = (s + 1) % NUM_CLIENTS;
      sector    = owned_sector(client, s, 47, 12900, 1);
      stores[s] = make_store(client, sector, 32'h3C3C_3C3C, 1'b1);
      loads[s]  = make_load(sector);
      push(client, stores[s]);
      push(client, loads[s]);
    end
    gpu_cycles(600);
    held_reads.delete();
    for (int s = 4 * half; s < 4 * half + 4; s++) begin
      wait_done(loads[s], 4000, name);
      check_case(loads[s].rdata == merged(model.read_fabric(sector_of(loads[s].addr)), stores[s]), name,
                 $sformatf("parked load of %h does not return the store it waited for", loads[s].addr));
    end
    wait_clients(8000);
  end
endtask

// A load parks on its client's buffered store, which leaves behind ten
// more entries of the slice and fails at its Comp. The Comp is quick, so
// the load's read reaches the top after the failed write has retired there.
// The load must answer with rsp_error, because memory lacks the stored bytes.
task automatic case_parked_load_failed_write(int slice);
  string   name;
  sector_t sector;
  Request  release_request;
  Request  store;
  Request  load;
  int      client;
  int      writes;
  int      reads;
  int      comp_min;
  int      comp_max;
  name   = $sformatf("parked_load_failed_write_slice%0d", slice);
  phase(name);
  client = slice % NUM_CLIENTS;
  release_request = make_release();
  push(client, release_request);
  wait_done(release_request, 4000, name);
  wait_clients(4000);
  wait_fabric_idle(4000);

  comp_min = knobs.comp_delay_min;
  comp_max = knobs.comp_delay_max;
  knobs.comp_delay_min = 1;
  knobs.comp_delay_max = 1;
  sector = owned_sector(client, slice, 21, 14000 + 100 * slice, 1);
  writes = count_writes(sector);
  reads  = count_reads(sector);
  failed_writes[sector] = 1'b1;
  store = make_store(client, sector, 32'h00FF_FF00, 1'b1);
  push(client, store);
  for (int k = 0; k < 10; k++) begin
    push(client, make_store(client, owned_sector(client, slice, 22 + k, 14000 + 100 * slice + 10 * k, k % 4), 32'h0F0F_F0F0, 1'b1));
  end
  load = make_load(sector);
  push(client, load);
  wait_done(load, 4000, name);
  wait_clients(4000);
  wait_fabric_idle(4000);
  knobs.comp_delay_min = comp_min;
  knobs.comp_delay_max = comp_max;
  failed_writes.delete();

  check_case(count_writes(sector) == writes + 1, name, $sformatf("%0d writes to %h, expected 1", count_writes(sector) - writes, addr_of_sector(sector)));
  check_case(count_reads(sector) == reads + 1, name, $sformatf("%0d reads of %h, expected 1", count_reads(sector) - reads, addr_of_sector(sector)));
  check_case(load.error, name,
             $sformatf("load of %h parked on a write acknowledged with an error answered without rsp_error", addr_of_sector(sector)));
endtask

// As above, but the write is outstanding with its Comp held when a fabric
// reset fails it. Transmit request credits come one every 30 fabric
// cycles, so the entries behind it are still in the slice after the reset
// and the load's read reaches the top after the reads that the reset
// flags there.
task automatic case_parked_load_fabric_reset(int slice, int behind);
  string   name;
  sector_t sector;
  Request  release_request;
  Request  store;
  Request  load;
  int      client;
  int      writes;
  name   = $sformatf("parked_load_fabric_reset_slice%0d_behind%0d", slice, behind);
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  client = slice % NUM_CLIENTS;
  release_request = make_release();
  push(client, release_request);
  wait_done(release_request, 4000, name);
  wait_clients(4000);
  wait_fabric_idle(4000);

  knobs.commit_at_comp = 1'b1;
  sector = owned_sector(client, slice, 21, 15000 + 100 * slice + 7 * behind, 1);
  writes = count_writes(sector);
  held_comps[sector] = 1'b1;
  store = make_store(client, sector, 32'h00FF_FF00, 1'b1);
  push(client, store);
  for (int k = 0; k < behind; k++) begin
    push(client, make_store(client, owned_sector(client, slice, 22 + k, 15000 + 100 * slice + 7 * behind + 10 * k, k % 4), 32'h0F0F_F0F0, 1'b1));
  end
  load = make_load(sector);
  push(client, load);
  knobs.credits[TXREQ]          = 1;
  knobs.credit_delay_min[TXREQ] = 30;
  knobs.credit_delay_max[TXREQ] = 30;
  wait_writes(sector, writes + 1, 4000, name);
  fabric_reset_now(4);
  held_comps.delete(sector);
  gpu_cycles(20);
  knobs.credits[TXREQ]          = MAX_CREDITS;
  knobs.credit_delay_min[TXREQ] = 1;
  knobs.credit_delay_max[TXREQ] = 3;
  wait_done(load, 6000, name);
  wait_clients(4000);
  knobs.commit_at_comp = 1'b0;

  check_case(load.error, name,
             $sformatf("load of %h parked on a write that a fabric reset failed answered without rsp_error", addr_of_sector(sector)));
endtask

// In every slice eight loads miss in turn, two of each client, each straight
// behind a write-through store of its client that merges into a live buffer
// entry of another sector. Their reads are held, so each load takes the next
// miss entry. No load matches a buffer entry, so none may park, and the
// buffer keeps the store until the releases.
task automatic case_miss_behind_buffered_store();
  string   name;
  sector_t stored[NUM_SLICES][NUM_CLIENTS];
  sector_t missing[NUM_SLICES][8];
  Request  loads[NUM_SLICES][8];
  Request  release_request;
  int      client;
  name = "miss_behind_buffered_store";
  phase(name);
  quiet_cache(name);
  for (int s = 0; s < NUM_SLICES; s++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      stored[s][c] = owned_sector(c, s, 44 + c, 52100 + 10 * s, 2);
      push(c, make_store(c, stored[s][c], 32'h0FF0_3C3C, 1'b1));
    end
  end
  wait_clients(4000);
  gpu_cycles(20);

  // One slice at a time, so that the store and the load reach S0 back to back
  for (int s = 0; s < NUM_SLICES; s++) begin
    for (int k = 0; k < 8; k++) begin
      client        = (s + k / 2) % NUM_CLIENTS;
      missing[s][k] = sector_of(make_addr(52000 + s, 4 + 5 * k, s, 1));
      loads[s][k]   = make_load(missing[s][k]);
      held_reads[missing[s][k]] = 1'b1;
      push(client, make_store(client, stored[s][client], 32'hC3C3_0FF0, 1'b1));
      push(client, loads[s][k]);
      wait_reads(missing[s][k], 1, 1000, name);
      gpu_cycles(40);
      check_case(count_writes(stored[s][client]) == 0, name,
                 $sformatf("buffered store to %h written after load miss %0d of another sector in slice %0d",
                           addr_of_sector(stored[s][client]), k, s));
    end
    for (int k = 0; k < 8; k++) begin
      held_reads.delete(missing[s][k]);
    end
    for (int k = 0; k < 8; k++) begin
      wait_done(loads[s][k], 4000, name);
    end
  end

  for (int c = 0; c < NUM_CLIENTS; c++) begin
    release_request = make_release();
    push(c, release_request);
    wait_done(release_request, 4000, name);
  end
  for (int s = 0; s < NUM_SLICES; s++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      check_case(count_writes(stored[s][c]) == 1, name,
                 $sformatf("release wrote the buffered sector %h %0d times", addr_of_sector(stored[s][c]), count_writes(stored[s][c])));
    end
  end
endtask

// Invalidating snoop on a line with a clean sector and a fill held back
task automatic case_snoop_inv_clean();
  string   name;
  line_t   line;
  sector_t clean;
  sector_t pending;
  Request  first;
  Request  missing;
  Request  after_clean;
  Request  after_pending;
  longint  answered;
  int      reads;
  int      waited;
  name    = "snoop_inv_clean";
  phase(name);
  line    = line_of_sector(sector_of(make_addr(kind_tag(KIND_AGENT, 4, 60, 9900), 60, 4, 0)));
  clean   = sector_in_line(line, 0);
  pending = sector_in_line(line, 1);
  first   = make_load(clean);
  push(0, first);
  wait_done(first, 4000, name);
  reads = count_reads(pending);
  held_reads[pending] = 1'b1;
  missing = make_load(pending);
  push(0, missing);
  wait_reads(pending, reads + 1, 3000, name);
  answered = snoops_answered;
  u_fabric.agent_write_line(line, 1'b1);
  waited = 0;
  while (snoops_answered == answered && waited < 3000) begin
    @(posedge clk_fabric);
    waited++;
  end
  check_case(snoops_answered > answered, name, "invalidating snoop not answered while a fill of its line is pending");
  held_reads.delete(pending);
  wait_done(missing, 4000, name);
  wait_snoops(4000);
  after_clean   = make_load(clean);
  after_pending = make_load(pending);
  push(1, after_clean);
  push(1, after_pending);
  wait_done(after_clean, 4000, name);
  wait_done(after_pending, 4000, name);
  check_case(after_clean.rdata == model.read_fabric(clean), name, "clean sector kept its old data through the invalidating snoop");
  check_case(after_pending.rdata == model.read_fabric(pending), name, "fill that was pending at the invalidating snoop was installed");
endtask

// ===========================================================================
// Domain resets
// ===========================================================================

// A read from before a GPU reset neither holds back writes nor feeds a new miss
task automatic case_gpu_reset_read_inflight();
  string   name;
  sector_t stale;
  sector_t fresh;
  Request  old_load;
  Request  new_load;
  Request  store;
  Request  release_request;
  Request  after;
  int      stale_reads;
  int      fresh_reads;
  int      writes;
  name        = "gpu_reset_read_inflight";
  phase(name);
  stale       = owned_sector(0, 1, 50, 10300, 2);
  fresh       = owned_sector(0, 1, 50, 10400, 3);
  stale_reads = count_reads(stale);
  fresh_reads = count_reads(fresh);
  writes      = count_writes(stale);
  held_reads[stale] = 1'b1;
  held_reads[fresh] = 1'b1;
  old_load = make_load(stale);
  push(0, old_load);
  wait_reads(stale, stale_reads + 1, 3000, name);
  gpu_reset_pulse(6);
  new_load = make_load(fresh);
  store    = make_store(0, stale, '1, 1'b1);
  release_request  = make_release();
  push(0, new_load);
  push(0, store);
  push(0, release_request);
  wait_reads(fresh, fresh_reads + 1, 3000, name);
  wait_done(release_request, 4000, name);
  check_case(count_writes(stale) == writes + 1, name, "store after the GPU reset did not reach the fabric");

  // The old data returns while a new miss of the same slice waits
  name = "gpu_reset_stale_fill";
  phase(name);
  held_reads.delete(stale);
  gpu_cycles(300);
  check_case(!new_load.done, name, "new load miss answered while its own read is held back, with the data of a read from before the GPU reset");
  check_case(!old_load.done, name, "load lost in the GPU reset was answered");
  held_reads.delete(fresh);
  wait_done(new_load, 4000, name);
  after = make_load(stale);
  push(0, after);
  wait_done(after, 4000, name);
  check_case(after.rdata == store.data, "gpu_reset_read_inflight", "read data from before the GPU reset was installed over a newer store");
endtask

// Comps of writes issued before a GPU reset retire nothing after it
task automatic case_gpu_reset_write_inflight();
  string   name;
  sector_t old_sectors[4];
  sector_t new_sectors[4];
  sector_t other;
  int      old_writes[4];
  Request  new_stores[4];
  Request  loads[4];
  Request  release_request;
  int      writes;
  name = "gpu_reset_write_inflight";
  phase(name);
  gpu_reset_pulse(4);
  gpu_cycles(150);
  for (int i = 0; i < 4; i++) begin
    old_sectors[i] = owned_sector(1, 6, 51, 10500, i);
    new_sectors[i] = owned_sector(1, 6, 51, 10600, i);
    old_writes[i]  = count_writes(old_sectors[i]);
    held_comps[old_sectors[i]] = 1'b1;
    push(1, make_store(1, old_sectors[i], '1, 1'b1));
  end
  push(1, make_release());
  for (int i = 0; i < 4; i++) begin
    wait_writes(old_sectors[i], old_writes[i] + 1, 4000, name);
  end
  gpu_reset_pulse(6);

  // A new write with its own Comp held back
  other  = owned_sector(2, 3, 51, 10700, 0);
  writes = count_writes(other);
  held_comps[other] = 1'b1;
  release_request = make_release();
  push(2, make_store(2, other, '1, 1'b1));
  push(2, release_request);
  wait_writes(other, writes + 1, 4000, name);

  // Buffer entries that may carry the orphans' tags
  name = "orphan_ack";
  phase(name);
  for (int i = 0; i < 4; i++) begin
    new_stores[i] = make_store(1, new_sectors[i], '1, 1'b1);
    push(1, new_stores[i]);
  end
  wait_accepted(new_stores[3], 2000);
  gpu_cycles(20);
  for (int i = 0; i < 4; i++) begin
    held_comps.delete(old_sectors[i]);
  end
  gpu_cycles(300);
  check_case(!release_request.done, "gpu_reset_write_inflight", "Comps of writes from before the GPU reset answered a release whose own write is held back");
  for (int i = 0; i < 4; i++) begin
    loads[i] = make_load(new_sectors[i]);
    push(1, loads[i]);
  end
  for (int i = 0; i < 4; i++) begin
    wait_done(loads[i], 4000, name);
    check_case(loads[i].rdata == new_stores[i].data, name,
               $sformatf("store to %h lost after the Comp of a write from before the GPU reset", addr_of_sector(new_sectors[i])));
  end
  held_comps.delete(other);
  wait_done(release_request, 4000, name);
endtask

// Fabric reset with invalidating snoops in progress: they are never answered
task automatic case_fabric_reset_snoop();
  string  name;
  line_t  lines[4];
  longint answered;
  int     waited;
  name = "fabric_reset_snoop";
  phase(name);
  knobs.snoop_per_mille = 0;
  knobs.agent_per_mille = 0;
  wait_snoops(4000);
  for (int round = 0; round < 3; round++) begin
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_of_sector(sector_of(make_addr(10800 + round, 37, 2 * i + round % 2, 0)));
      push(i, make_load(sector_in_line(lines[i], 0)));
    end
    wait_clients(4000);
    for (int i = 0; i < 4; i++) begin
      send_snoop(lines[i], 1'b1, 1'b0, $realtime);
    end
    waited = 0;
    while (snoop_queue.size() > 0 && waited < 200) begin
      @(posedge clk_fabric);
      waited++;
    end
    fabric_cycles(1 + 3 * round);
    fabric_reset_pulse(4);
    fabric_cycles(60);
    answered = snoops_answered;
    for (int i = 0; i < 4; i++) begin
      send_snoop(lines[i], 1'b1, 1'b0, $realtime);
    end
    wait_snoops(4000);
    fabric_cycles(100);
    check_case(snoops_answered == answered + 4, name, $sformatf("%0d answers to the 4 snoops sent after the fabric reset",
                                                               snoops_answered - answered));
  end
endtask

// ===========================================================================
// Power
// ===========================================================================

// Configuration switch to write-through while the slices are off
task automatic case_cfg_wt_while_off();
  string name;
  bit    done;
  name = "cfg_wt_while_off";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  u_power.power_down(40000, done);
  if (!done) begin
    return;
  end
  send_config(1'b1);
  fabric_cycles(300);
  u_power.power_up(40000, done);
  probe_mode(1'b1, name);
  u_power.power_down(40000, done);
  check_case(done, name, "second power-down after a switch to write-through while off did not finish");
  if (!done) begin
    return;
  end
  u_power.power_up(40000, done);
  send_config(1'b0);
  fabric_cycles(50);
  probe_mode(1'b0, name);
endtask

// Power-down with a load miss held at the fabric for 2 us
task automatic case_power_down_reads();
  string   name;
  sector_t sector;
  Request  miss;
  bit      done;
  int      reads;
  name   = "power_down_reads";
  phase(name);
  sector = sector_of(make_addr(12000, 40, 2, 1));
  reads  = count_reads(sector);
  held_reads[sector] = 1'b1;
  miss = make_load(sector);
  push(2, miss);
  wait_reads(sector, reads + 1, 3000, name);
  fork
    u_power.power_down(40000, done);
    begin
      fabric_cycles(2000);
      check_case(pm_off_ack === 1'b0, name, "pm_off_ack rose while a load miss waits for its data");
      check_case(!miss.done, name, "load answered while its read is held back");
      held_reads.delete(sector);
    end
  join
  if (!done) begin
    return;
  end
  check_case(miss.done, name, "load miss outstanding at power-down not answered before pm_off_ack");
  check_nothing_outstanding(name);
  u_power.power_up(40000, done);
endtask

// Resets of each domain, and of both, while the slices are off
task automatic case_reset_while_off();
  string  name;
  bit     done;
  Request loads[4];
  name = "reset_while_off";
  phase(name);
  u_power.power_down(40000, done);
  if (!done) begin
    return;
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    loads[c] = make_load(sector_of(make_addr(12100 + c, 41, 2 * c, c)));
    push(c, loads[c]);
  end
  gpu_reset_pulse(10);
  fabric_cycles(150);
  check_case(pm_off_ack === 1'b1, name, "pm_off_ack low after a GPU reset taken while the slices are off");
  fabric_reset_pulse(10);
  fabric_cycles(150);
  check_case(pm_off_ack === 1'b1, name, "pm_off_ack low after a fabric reset taken while the slices are off");
  #(0.31);
  rst_gpu_n    = 1'b0;
  rst_fabric_n = 1'b0;
  gpu_resets++;
  fabric_resets++;
  gpu_cycles(10);
  rst_fabric_n = 1'b1;
  fabric_reset_end_ns = $realtime;
  gpu_cycles(2);
  rst_gpu_n = 1'b1;
  fabric_cycles(150);
  check_case(pm_off_ack === 1'b1, name, "pm_off_ack low after a reset of both domains with pm_off_req high");
  for (int i = 0; i < 4; i++) begin
    send_snoop(snoop_lines[i], i % 2, 1'b0, $realtime);
  end
  wait_snoops(200);
  fabric_cycles(2000);
  check_case(pm_off_ack === 1'b1, name, "pm_off_ack fell while pm_off_req stayed high");
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    check_case(!loads[c].accepted, name, "load accepted while the slices are off");
  end
  u_power.power_up(40000, done);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_done(loads[c], 4000, name);
  end
endtask

// ===========================================================================
// Fabric credits
// ===========================================================================

// Write data follows its request once data credits come back
task automatic case_write_data_follows();
  string   name;
  Request  release_request;
  longint  data_flits;
  int      waiting;
  int      waited;
  name = "write_data_follows";
  phase(name);
  knobs.credits[TXDAT] = 0;
  for (int i = 0; i < 24; i++) begin
    push(1, make_store(1, owned_sector(1, i % NUM_SLICES, 36, 10900, i / NUM_SLICES), '1, 1'b1));
  end
  release_request = make_release();
  push(1, release_request);
  waited = 0;
  while (u_fabric.credits_held[TXDAT] > 0 && waited < 3000) begin
    @(posedge clk_gpu);
    waited++;
  end
  gpu_cycles(300);
  data_flits = data_flits_seen;
  waiting    = u_fabric.writes_waiting_for_data();
  note($sformatf("%s: %0d write requests wait for data credits", name, waiting));
  gpu_cycles(200);
  check_case(data_flits_seen == data_flits, name, "data flit sent without a data credit");
  check_case(!release_request.done, name, "release answered while its write data waits for credits");
  knobs.credits[TXDAT] = MAX_CREDITS;
  wait_done(release_request, 6000, name);
  check_case(u_fabric.writes_waiting_for_data() == 0, name, "write requests still wait for their data after the release");
endtask

// Snoop answers wait for transmit credits on the response channel
task automatic case_snoop_answers_wait();
  string  name;
  longint answered;
  longint held;
  int     waited;
  name = "snoop_answers_wait";
  phase(name);
  wait_snoops(4000);
  knobs.credits[TXRSP] = 0;
  answered = snoops_answered;
  for (int i = 0; i < 40; i++) begin
    send_snoop(snoop_lines[i % snoop_lines.size()], 1'b0, 1'b0, $realtime);
  end
  waited = 0;
  while (u_fabric.credits_held[TXRSP] > 0 && waited < 3000) begin
    @(posedge clk_fabric);
    waited++;
  end
  fabric_cycles(300);
  held = snoops_answered;
  fabric_cycles(200);
  check_case(snoops_answered == held, name, "snoop answered without a response credit");
  check_case(held - answered < 40, name, "all 40 snoops answered while response credits were withheld");
  knobs.credits[TXRSP] = MAX_CREDITS;
  wait_snoops(4000);
  check_case(snoops_answered == answered + 40, name, $sformatf("%0d answers to 40 snoops", snoops_answered - answered));
endtask

// A client holds rsp_ready low: a release completes behind a waiting load,
// and fills wait behind a full response queue while snoops invalidate
task automatic case_responses_held();
  string   name;
  Request  hits[12];
  Request  queued[32];
  Request  releases[3];
  Request  misses[6];
  Request  backed_misses[24];
  Request  backed_hits[96];
  sector_t sector;
  longint  answered;
  name = "responses_held";
  phase(name);
  for (int i = 0; i < 32; i++) begin
    push(0, make_load(sector_of(make_addr(12400, 44, i % NUM_SLICES, i / NUM_SLICES))));
  end
  for (int i = 0; i < 12; i++) begin
    push(0, make_load(sector_of(make_addr(12400 + i / 4, 44, 3, i % 4))));
  end
  wait_clients(4000);

  // Hits queue up in every slice, and the release completes behind them
  clients[0].rsp_ready_percent = 0;
  for (int i = 0; i < 32; i++) begin
    queued[i] = make_load(sector_of(make_addr(12400, 44, i % NUM_SLICES, i / NUM_SLICES)));
    push(0, queued[i]);
  end
  for (int i = 0; i < 3; i++) begin
    releases[i] = make_release();
    push(0, releases[i]);
  end
  gpu_cycles(400);
  check_case(!queued[0].done && !releases[0].done, name, "response taken while rsp_ready is low");
  clients[0].rsp_ready_percent = 100;
  for (int i = 0; i < 32; i++) begin
    wait_done(queued[i], 4000, name);
  end
  for (int i = 0; i < 3; i++) begin
    wait_done(releases[i], 4000, name);
  end
  check_case(releases[0].t_response < releases[1].t_response && releases[1].t_response < releases[2].t_response, name,
             "releases of one client answered out of order");

  // Fills held behind a full response queue
  knobs.read_delay_min = 100;
  knobs.read_delay_max = 140;
  clients[0].rsp_ready_percent = 0;
  for (int i = 0; i < 6; i++) begin
    misses[i] = make_load(sector_of(make_addr(12200 + i, 43, 3, i % 4)));
    push(0, misses[i]);
  end
  for (int i = 0; i < 12; i++) begin
    hits[i] = make_load(sector_of(make_addr(12400 + i / 4, 44, 3, i % 4)));
    push(0, hits[i]);
  end
  gpu_cycles(400);
  answered = snoops_answered;
  send_snoop(line_of_sector(sector_of(make_addr(12300, 43, 3, 0))), 1'b1, 1'b0, $realtime);
  send_snoop(line_of_sector(sector_of(make_addr(12301, 43, 3, 0))), 1'b1, 1'b0, $realtime);
  gpu_cycles(300);
  for (int i = 0; i < 6; i++) begin
    check_case(!misses[i].done, name, "response taken while rsp_ready is low");
  end
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
  clients[0].rsp_ready_percent = 100;
  for (int i = 0; i < 6; i++) begin
    wait_done(misses[i], 4000, name);
  end
  for (int i = 0; i < 12; i++) begin
    wait_done(hits[i], 4000, name);
  end
  wait_snoops(4000);
  check_case(snoops_answered == answered + 2, name, $sformatf("%0d answers to 2 snoops", snoops_answered - answered));

  // Every return path backs up with hits, and held fills then arrive behind
  // them. Each client waits on two slices, so that each slice's own queue
  // fills and wraps. The fills are let go one per slice at a time, because
  // the fill bus is shared and one blocked slice would stop the rest.
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int k = 0; k < 6; k++) begin
      sector = sector_of(make_addr(12500 + k, 48 + k % 3, 2 * c + k / 3, k % 4));
      held_reads[sector] = 1'b1;
      backed_misses[6 * c + k] = make_load(sector);
      push(c, backed_misses[6 * c + k]);
    end
  end
  for (int i = 0; i < 24; i++) begin
    wait_reads(sector_of(backed_misses[i].addr), 1, 4000, name);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    clients[c].rsp_ready_percent = 0;
    for (int k = 0; k < 24; k++) begin
      backed_hits[24 * c + k] = make_load(sector_of(make_addr(12400, 44, 2 * c + k % 2, k % 4)));
      push(c, backed_hits[24 * c + k]);
    end
  end
  gpu_cycles(300);
  for (int k = 0; k < 3; k++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      held_reads.delete(sector_of(backed_misses[6 * c + k].addr));
      held_reads.delete(sector_of(backed_misses[6 * c + 3 + k].addr));
    end
    gpu_cycles(100);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    clients[c].rsp_ready_percent = 100;
  end
  for (int i = 0; i < 24; i++) begin
    wait_done(backed_misses[i], 4000, name);
  end
  for (int i = 0; i < 96; i++) begin
    wait_done(backed_hits[i], 4000, name);
  end
endtask

// ===========================================================================
// Every set and every buffer entry
// ===========================================================================

// The sweeps below take their sizes as arguments, so that the simulator
// keeps their loops as loops instead of unrolling them.

// Quiet cache: every client has released, and nothing is left at the fabric
task automatic quiet_cache(string name);
  Request releases[NUM_CLIENTS];
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(40000);
  wait_snoops(4000);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    releases[c] = make_release();
    push(c, releases[c]);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_done(releases[c], 20000, name);
  end
  wait_fabric_idle(20000);
endtask

// Line n of a sweep is in set n / NUM_SLICES of slice n % NUM_SLICES and is
// used by client n % NUM_CLIENTS. Member 0 is a line that this client owns,
// and the other members are further lines of the same set.
function automatic int sweep_client(int n);
  return n % NUM_CLIENTS;
endfunction

function automatic sector_t sweep_sector(int n, int base, int member);
  int slice;
  int set;
  slice = n % NUM_SLICES;
  set   = n / NUM_SLICES;
  if (member == 0) begin
    return owned_sector(sweep_client(n), slice, set, base, set % 4);
  end
  return sector_of(make_addr(base + 100 + member, set, slice, set % 4));
endfunction

// A dirty sector in every set of every slice, then a GPU reset. The reset
// loses dirty data, so releases after it write nothing.
task automatic case_reset_drops_dirty(int lines);
  string  name;
  Request releases[NUM_CLIENTS];
  longint writes;
  name = "reset_drops_dirty";
  phase(name);
  quiet_cache(name);
  for (int n = 0; n < lines; n++) begin
    push(sweep_client(n), make_store(sweep_client(n), sweep_sector(n, 20000, 0), '1, 1'b0));
  end
  wait_clients(8000);
  gpu_cycles(40);
  writes = writes_seen;
  gpu_reset_pulse(8);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    releases[c] = make_release();
    push(c, releases[c]);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_done(releases[c], 4000, name);
  end
  gpu_cycles(100);
  check_case(writes_seen == writes, name, $sformatf("releases after a GPU reset wrote %0d sectors, though the reset loses all dirty data",
                                                    writes_seen - writes));
endtask

// Replacement in every set of every slice, right after a GPU reset. Four
// lines of one set stay resident together, and a miss never evicts the line
// that its set used last, which no pseudo-LRU choice does. A line counts as
// resident when its load sends no read to the fabric.
task automatic case_every_set_replacement(int lines);
  string   name;
  sector_t sector;
  int      reads[$];
  name = "every_set_replacement";
  phase(name);
  quiet_cache(name);
  fast_fabric();

  // A dirty sector in every set, written once by the release
  for (int n = 0; n < lines; n++) begin
    push(sweep_client(n), make_store(sweep_client(n), sweep_sector(n, 21000, 0), '1, 1'b0));
  end
  quiet_cache(name);
  for (int n = 0; n < lines; n++) begin
    sector = sweep_sector(n, 21000, 0);
    check_case(count_writes(sector) == 1, name, $sformatf("%0d writes of the dirty sector %h at the release, expected one",
                                                          count_writes(sector), addr_of_sector(sector)));
  end

  // Three more lines fill every set, and all four then hit
  for (int member = 1; member < 4; member++) begin
    for (int n = 0; n < lines; n++) begin
      push(sweep_client(n), make_load(sweep_sector(n, 21000, member)));
    end
  end
  wait_clients(20000);
  for (int member = 0; member < 4; member++) begin
    for (int n = 0; n < lines; n++) begin
      push(sweep_client(n), make_load(sweep_sector(n, 21000, member)));
    end
  end
  wait_clients(20000);
  for (int member = 0; member < 4; member++) begin
    for (int n = 0; n < lines; n++) begin
      sector = sweep_sector(n, 21000, member);
      check_case(count_reads(sector) == (member == 0 ? 0 : 1), name,
                 $sformatf("load of %h, one of four lines of its set, read the fabric again", addr_of_sector(sector)));
    end
  end

  // Each round uses one line of every set, then misses a new line in it.
  // Neighbouring sets use different lines, so that their states differ.
  for (int round = 0; round < 4; round++) begin
    for (int n = 0; n < lines; n++) begin
      push(sweep_client(n), make_load(sweep_sector(n, 21000, (round + n / NUM_SLICES) % 4)));
    end
    wait_clients(20000);
    reads.delete();
    for (int n = 0; n < lines; n++) begin
      sector = sweep_sector(n, 21000, (round + n / NUM_SLICES) % 4);
      reads.push_back(count_reads(sector));
      push(sweep_client(n), make_load(sweep_sector(n, 21000, 4 + round)));
      push(sweep_client(n), make_load(sector));
    end
    wait_clients(20000);
    for (int n = 0; n < lines; n++) begin
      sector = sweep_sector(n, 21000, (round + n / NUM_SLICES) % 4);
      check_case(count_reads(sector) == reads[n], name,
                 $sformatf("a miss in set %0d of slice %0d evicted %h, the line that the set used last",
                           n / NUM_SLICES, n % NUM_SLICES, addr_of_sector(sector)));
    end
  end
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
  knobs.comp_delay_min = 2;
  knobs.comp_delay_max = 12;
  for (int ch = 0; ch < 3; ch++) begin
    knobs.credit_delay_max[ch] = 3;
  end
endtask

// Partial stores to fresh sectors, then a second store to each while its
// entry is open. With 64 sectors in each slice every entry takes a merge
// once, and each sector leaves as one write at the release.
task automatic case_merge_every_entry(int lines);
  string   name;
  sector_t sector;
  name = "merge_every_entry";
  phase(name);
  quiet_cache(name);
  for (int batch = 0; batch < 2; batch++) begin
    for (int n = 0; n < lines; n++) begin
      push(sweep_client(n), make_store(sweep_client(n), sweep_sector(n, 22000 + 1000 * batch, 0), 32'h0000_FFFF >> (n % 8), 1'b1));
    end
    for (int n = 0; n < lines; n++) begin
      push(sweep_client(n), make_store(sweep_client(n), sweep_sector(n, 22000 + 1000 * batch, 0), 32'hFFF0_0000 << (n % 4), 1'b0));
    end
    quiet_cache(name);
    for (int n = 0; n < lines; n++) begin
      sector = sweep_sector(n, 22000 + 1000 * batch, 0);
      check_case(count_writes(sector) == 1, name, $sformatf("%0d writes of %h, whose second store met its open buffer entry, expected one",
                                                            count_writes(sector), addr_of_sector(sector)));
    end
  end
endtask

// Four lines fill a set, and loads of another sector of each miss with
// their fills held back, so that every way waits for a fill. A fifth line of
// the set follows right behind them. It finds no way without a fill on its
// way, so it must not take one: loads of all five lines afterwards return
// their own data. Four slices at a time, one client each, so that the loads
// reach a slice back to back.
task automatic case_set_full_of_misses();
  string   name;
  sector_t sector;
  sector_t sectors[NUM_CLIENTS][5];
  int      slice;
  name = "set_full_of_misses";
  phase(name);
  quiet_cache(name);
  for (int half = 0; half < 2; half++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slice = c + 4 * half;
      for (int k = 0; k < 4; k++) begin
        push(c, make_load(sector_of(make_addr(23000 + k, 32 + 5 * slice, slice, 0))));
      end
    end
    wait_clients(8000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slice = c + 4 * half;
      for (int k = 0; k < 5; k++) begin
        sector = sector_of(make_addr(23000 + k, 32 + 5 * slice, slice, 1 + slice % 3));
        if (k < 4) begin
          held_reads[sector] = 1'b1;
        end
        sectors[c][k] = sector;
        push(c, make_load(sector));
      end
    end
    gpu_cycles(400);
    held_reads.delete();
    wait_clients(8000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int k = 4; k >= 0; k--) begin
        push(c, make_load(sectors[c][k]));
      end
    end
    wait_clients(8000);
  end
endtask
