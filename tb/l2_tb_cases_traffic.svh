// =============================================================================
// l2_tb_cases_traffic.svh : held responses, release errors, allocation, rate
// =============================================================================

// ===========================================================================
// One client holds its responses
// ===========================================================================

// Bounds of the answers that a held response channel must not delay. An idle
// line's SnpShared crosses into clk_gpu, is matched and answered, and crosses
// back, which takes about ten fabric cycles. A SnpInvalid also passes the
// fill stage and S0 of its slice. A miss and a one-sector release come back
// in well under a hundred GPU cycles with the fabric's default delays.
localparam int SHARED_ANSWER_BOUND  = 30;
localparam int INVALID_ANSWER_BOUND = 60;
localparam int MISS_ANSWER_BOUND    = 300;
localparam int RELEASE_ANSWER_BOUND = 600;

// A release that writes a store of its own client beside a held client, or
// that drains the held client's slice while a store waits there, is given a
// looser bound, since the store's write and Comp come first.
localparam int HELD_RELEASE_BOUND   = 3000;

task automatic wait_snoop_answer(Snoop snoop, int limit_cycles);
  int waited;
  waited = 0;
  while (snoop.t_answer >= FOREVER_NS && waited < limit_cycles) begin
    @(posedge clk_fabric);
    waited++;
  end
endtask

// Fabric cycles from a snoop to its answer, -1 while unanswered
function automatic int answer_cycles(Snoop snoop);
  if (snoop.t_answer >= FOREVER_NS) begin
    return -1;
  end
  return int'((snoop.t_answer - snoop.t_sent) / fabric_period_ns + 0.5);
endfunction

// Client 3 stops taking responses after 20 load misses of one slice, so the
// return path of that slice and its fills back up behind it
task automatic hold_client3(int tag, int slice, output Request loads[$]);
  Request request;
  loads.delete();
  clients[3].rsp_ready_percent = 0;
  for (int i = 0; i < 20; i++) begin
    request = make_load(sector_of(make_addr(tag + i, (40 + i) % NUM_SETS, slice, i % 4)));
    push(3, request);
    loads.push_back(request);
  end
  gpu_cycles(600);
endtask

task automatic hold_client3_slice0(int tag, output Request loads[$]);
  hold_client3(tag, 0, loads);
endtask

task automatic free_client3(Request loads[$], string name);
  clients[3].rsp_ready_percent = 100;
  foreach (loads[i]) begin
    wait_done(loads[i], 4000, name);
  end
  foreach (loads[i]) begin
    check_case(!loads[i].error, name, $sformatf("held load of %h answered with rsp_error", loads[i].addr));
  end
endtask

task automatic case_held_responses_snoops();
  string  name;
  Request loads[$];
  Snoop   invalid;
  Snoop   shared;
  int     cycles;
  name = "held_responses_snoops";
  phase(name);
  quiet_cache(name);
  hold_client3_slice0(40000, loads);
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  invalid = queue_snoop(line_of_sector(sector_of(make_addr(40100, 30, 0, 0))), 1'b1, 1'b0, $realtime);
  shared  = queue_snoop(line_of_sector(sector_of(make_addr(40101, 30, 1, 0))), 1'b0, 1'b0, $realtime);
  wait_snoop_answer(shared, 200);
  wait_snoop_answer(invalid, 200);
  cycles = answer_cycles(shared);
  $display("%s: SnpShared answered in %0d fabric cycles", name, cycles);
  check_case(cycles >= 0 && cycles <= SHARED_ANSWER_BOUND, name,
             $sformatf("SnpShared of an idle line of slice 1 not answered within %0d fabric cycles while client 3 holds rsp_ready low",
                       SHARED_ANSWER_BOUND));
  cycles = answer_cycles(invalid);
  $display("%s: SnpInvalid answered in %0d fabric cycles", name, cycles);
  check_case(cycles >= 0 && cycles <= INVALID_ANSWER_BOUND, name,
             $sformatf("SnpInvalid of an idle line of slice 0 not answered within %0d fabric cycles while client 3 holds rsp_ready low",
                       INVALID_ANSWER_BOUND));
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  wait_snoops(4000);
  check_case(shared.resp == 0 && invalid.resp == 0, name, "snoop of an idle line not answered no copy");
endtask

task automatic case_held_responses_release();
  string   name;
  Request  loads[$];
  Request  store;
  Request  miss;
  Request  release_request;
  sector_t stored;
  name = "held_responses_release";
  phase(name);
  quiet_cache(name);
  hold_client3_slice0(40200, loads);

  stored          = owned_sector(2, 1, 31, 40300, 2);
  store           = make_store(2, stored, '1, 1'b0);
  miss            = make_load(sector_of(make_addr(40400, 32, 1, 1)));
  release_request = make_release();
  push(2, store);
  push(2, miss);
  push(2, release_request);
  wait_done(miss, MISS_ANSWER_BOUND, name);
  if (miss.done) begin
    $display("%s: client 2 load miss answered in %0d cycles", name, miss.latency);
  end
  wait_done(release_request, RELEASE_ANSWER_BOUND, name);
  if (release_request.done) begin
    $display("%s: client 2 release answered in %0d cycles", name, release_request.latency);
    check_case(count_writes(stored) == 1, name, $sformatf("release answered with %0d writes of the stored sector %h",
                                                          count_writes(stored), addr_of_sector(stored)));
  end
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  wait_done(miss, 4000, name);
  wait_done(release_request, 4000, name);
  check_case(!release_request.error, name, "release of client 2 answered with rsp_error");
endtask

// ===========================================================================
// Release errors charged to their own clients
// ===========================================================================

task automatic release_all(int clients_mask, output Request releases[NUM_CLIENTS], input string name);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    releases[c] = null;
    if (clients_mask[c]) begin
      releases[c] = make_release();
      push(c, releases[c]);
    end
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    if (releases[c] != null) begin
      wait_done(releases[c], 4000, name);
    end
  end
endtask

// Comps with resp_err 3 on writes that hold one client's store
task automatic case_release_error_owner();
  string   name;
  sector_t sector;
  Request  first;
  Request  second;
  Request  releases[NUM_CLIENTS];
  int      writes;
  name = "release_error_owner";
  phase(name);
  quiet_cache(name);
  knobs.comp_error_resp = 3;

  // Dirty bank sector of client 0, drained by its own release
  sector = owned_sector(0, 2, 59, 41000, 1);
  writes = count_writes(sector);
  failed_writes[sector] = 1'b1;
  push(0, make_store(0, sector, '1, 1'b0));
  release_all(4'b0001, releases, name);
  check_case(count_writes(sector) == writes + 1, name, "release of client 0 did not write its dirty sector");
  check_case(releases[0].error, name, "release of client 0 answered without rsp_error, though its write was acknowledged with resp_err 3");
  release_all(4'b1110, releases, name);
  for (int c = 1; c < NUM_CLIENTS; c++) begin
    check_case(!releases[c].error, name, $sformatf("release of client %0d answered with rsp_error, though it covers no write", c));
  end

  // Buffer write of client 1 failed while its release waits and a second
  // one waits in the port: both are charged, and the next one is not
  sector = owned_sector(1, 4, 59, 41100, 3);
  writes = count_writes(sector);
  failed_writes[sector] = 1'b1;
  held_comps[sector]    = 1'b1;
  first  = make_release();
  second = make_release();
  push(1, make_store(1, sector, 32'h0FF0_00FF, 1'b1));
  push(1, first);
  push(1, second);
  wait_writes(sector, writes + 1, 4000, name);
  wait_accepted(second, 1000);
  gpu_cycles(100);
  check_case(!first.done, name, "release of client 1 answered while the Comp of its write is held back");
  held_comps.delete(sector);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  check_case(first.error, name, "release of client 1 in progress at the failed Comp answered without rsp_error");
  check_case(second.error, name, "release of client 1 accepted before the failed Comp answered without rsp_error");
  release_all(4'b0010, releases, name);
  check_case(!releases[1].error, name, "release of client 1 accepted after the failed Comp answered with rsp_error");

  // Buffer write of client 2 failed in a forced drain, with no release
  // accepted: the next release of client 2 alone carries the error
  sector = owned_sector(2, 6, 59, 41200, 0);
  writes = count_writes(sector);
  failed_writes[sector] = 1'b1;
  push(2, make_store(2, sector, 32'hF0F0_0F0F, 1'b1));
  wait_clients(4000);
  gpu_cycles(50);
  send_config(1'b1);
  wait_writes(sector, writes + 1, 4000, name);
  wait_fabric_idle(4000);
  send_config(1'b0);
  gpu_cycles(100);
  release_all(4'b1101, releases, name);
  check_case(releases[2].error, name, "release of client 2 after its write failed in a forced drain answered without rsp_error");
  check_case(!releases[0].error, name, "release of client 0 answered with rsp_error for a write of client 2");
  check_case(!releases[3].error, name, "release of client 3 answered with rsp_error for a write of client 2");
  release_all(4'b0100, releases, name);
  check_case(!releases[2].error, name, "second release of client 2 after the forced drain answered with rsp_error");

  // Dirty bank sector of client 1, drained by a release of client 3
  sector = owned_sector(1, 7, 59, 41300, 2);
  writes = count_writes(sector);
  failed_writes[sector] = 1'b1;
  push(1, make_store(1, sector, '1, 1'b0));
  wait_clients(4000);
  release_all(4'b1000, releases, name);
  check_case(count_writes(sector) == writes + 1, name, "release of client 3 did not write the dirty sector of client 1");
  check_case(releases[3].error, name, "release of client 3 that wrote a failed dirty sector answered without rsp_error");
  release_all(4'b0111, releases, name);
  check_case(releases[1].error, name, "release of client 1 after its stored sector failed answered without rsp_error");
  check_case(!releases[0].error, name, "release of client 0 answered with rsp_error for a write of client 1");
  check_case(!releases[2].error, name, "release of client 2 answered with rsp_error for a write of client 1");

  failed_writes.delete();
  knobs.comp_error_resp = 2;
endtask

// ===========================================================================
// Full write-back store into a set of dirty lines
// ===========================================================================

// Client 3 stores in full to one slice while that slice still drains the
// release of client r, and the fabric fails the write of that sector. The
// write holds a store of client 3, and it is covered as dirty data by the
// release that writes it: client r's if its walk reached the sector after
// the store, else a later release of client 1. Both that release and the
// next release of client 3 carry rsp_error. Then a failed write of client
// 1's own store, written by client 1's release beside a sector of client 3
// that is written without error, is charged to client 1 alone. Each round
// takes one slice and one releasing client.
task automatic case_store_during_release_charged(int slice, int releasing);
  string   name;
  sector_t sector;
  sector_t own;
  Request  release_request;
  Request  releases[NUM_CLIENTS];
  int      base;
  int      writes;
  bit      written;
  name = $sformatf("store_during_release_charged_slice%0d_client%0d", slice, releasing);
  base = 53000 + 200 * slice + 40 * releasing;
  wait_clients(4000);
  wait_fabric_idle(4000);

  // The slice's drain for the release is slowed by its dirty sectors
  knobs.credits[TXDAT]          = 1;
  knobs.credit_delay_min[TXDAT] = 20;
  knobs.credit_delay_max[TXDAT] = 40;
  for (int i = 0; i < 6; i++) begin
    push(releasing, make_store(releasing, owned_sector(releasing, slice, 30 + i, base, i % 4), '1, 1'b0));
  end
  release_request = make_release();
  push(releasing, release_request);
  wait_accepted(release_request, 2000);
  gpu_cycles(20);
  sector = owned_sector(3, slice, 38, base + 20, 1);
  writes = count_writes(sector);
  failed_writes[sector] = 1'b1;
  push(3, make_store(3, sector, '1, 1'b0));
  wait_done(release_request, 4000, name);
  knobs.credits[TXDAT]          = MAX_CREDITS;
  knobs.credit_delay_min[TXDAT] = 1;
  knobs.credit_delay_max[TXDAT] = 3;

  // The release that writes client 3's sector covers it as dirty data
  written = (count_writes(sector) > writes);
  if (written) begin
    check_case(release_request.error, name, $sformatf("release of client %0d that wrote a failed dirty sector answered without rsp_error", releasing));
  end
  release_all(4'b0010, releases, name);
  check_case(count_writes(sector) == writes + 1, name, "the stored sector of client 3 was not written exactly once");
  check_case(releases[1].error == !written, name,
             $sformatf("release of client 1 answered with rsp_error %0b, though the failed sector of client 3 was %0s", releases[1].error, written ? "written before it" : "written by it"));
  release_all(4'b1000, releases, name);
  if (written && releasing == 3) begin
    check_case(!releases[3].error, name, "next release of client 3 answered with rsp_error for a write charged to its release in progress");
  end else begin
    check_case(releases[3].error, name,
               $sformatf("release of client 3 answered without rsp_error, though its store to slice %0d, taken during the release of client %0d, failed later",
                         slice, releasing));
  end
  failed_writes.delete();

  // Client 1's own store fails, client 3's succeeds
  own = owned_sector(1, slice, 39, base + 30, 2);
  failed_writes[own] = 1'b1;
  push(3, make_store(3, sector, '1, 1'b0));
  push(1, make_store(1, own, 32'h0FF0_0FF0, 1'b1));
  release_all(4'b0010, releases, name);
  check_case(releases[1].error, name, "release of client 1 that wrote its failed store answered without rsp_error");
  release_all(4'b1000, releases, name);
  check_case(!releases[3].error, name,
             $sformatf("release of client 3 answered with rsp_error for a failed write of client 1 in slice %0d", slice));
  failed_writes.delete();
endtask

// Four lines of one set, line k with dirty sectors below its count and the
// others loaded clean, then a full write-back store to a fifth line and a
// load of that sector. The store evicts one line, whose dirty sectors are
// written, and allocates the sector dirty, so the load hits. In the second
// round the load comes once the victim is written and is held to the hit
// latency.
task automatic case_store_allocates_dirty_set();
  string   name;
  int      tags[5];
  int      dirty[4];
  int      slice;
  int      set;
  int      victims;
  int      written;
  sector_t sector;
  sector_t stored;
  Request  store;
  Request  load;
  Request  check;
  name = "store_allocates_dirty_set";
  phase(name);
  quiet_cache(name);
  for (int round = 0; round < 2; round++) begin
    slice = 5 + round;
    set   = 60 + round;
    tags[0] = owned_tag(1, slice, set, 42000 + 1000 * round);
    for (int k = 1; k < 5; k++) begin
      tags[k] = owned_tag(1, slice, set, tags[k - 1] + 1);
    end
    for (int k = 0; k < 4; k++) begin
      dirty[k] = (k + round) % 4 + 1;
      for (int x = dirty[k]; x < 4; x++) begin
        push(1, make_load(sector_of(make_addr(tags[k], set, slice, x))));
      end
      for (int x = 0; x < dirty[k]; x++) begin
        push(1, make_store(1, sector_of(make_addr(tags[k], set, slice, x)), '1, 1'b0));
      end
    end
    wait_clients(4000);

    // All four lines resident, nothing written yet
    for (int k = 0; k < 4; k++) begin
      for (int x = dirty[k]; x < 4; x++) begin
        push(1, make_load(sector_of(make_addr(tags[k], set, slice, x))));
      end
    end
    wait_clients(4000);
    for (int k = 0; k < 4; k++) begin
      for (int x = 0; x < 4; x++) begin
        sector = sector_of(make_addr(tags[k], set, slice, x));
        check_case(count_reads(sector) == (x < dirty[k] ? 0 : 1), name, $sformatf("set-up: %h read %0d times", addr_of_sector(sector),
                                                                                   count_reads(sector)));
        check_case(count_writes(sector) == 0, name, $sformatf("set-up: %h written before the store", addr_of_sector(sector)));
      end
    end

    stored = sector_of(make_addr(tags[4], set, slice, 2));
    store  = make_store(1, stored, '1, 1'b0);
    load   = make_load(stored);
    load.policy = 1'b0;
    push(1, store);
    if (round == 1) begin
      wait_accepted(store, 1000);
      gpu_cycles(200);
    end
    push(1, load);
    wait_done(load, 4000, name);
    gpu_cycles(200);
    $display("%s: round %0d load of the stored sector took %0d cycles, %0d reads and %0d writes of it", name, round,
             load.latency, count_reads(stored), count_writes(stored));

    // The sector stays in the cache, and exactly one line is written back
    check_case(count_reads(stored) == 0, name, $sformatf("load of %h, just stored in full, read the fabric", addr_of_sector(stored)));
    check_case(count_writes(stored) == 0, name, $sformatf("%h, stored in full in write-back mode, written before any release",
                                                          addr_of_sector(stored)));
    check_case(load.rdata == store.data, name, "load does not return the full store");
    victims = 0;
    for (int k = 0; k < 4; k++) begin
      written = 0;
      for (int x = 0; x < 4; x++) begin
        written += count_writes(sector_of(make_addr(tags[k], set, slice, x)));
      end
      if (written > 0) begin
        victims++;
        check_case(written == dirty[k], name, $sformatf("victim %h written %0d sectors, it held %0d dirty",
                                                        make_addr(tags[k], set, slice, 0), written, dirty[k]));
        for (int x = 0; x < dirty[k]; x++) begin
          sector = sector_of(make_addr(tags[k], set, slice, x));
          check_case(count_writes(sector) == 1, name, $sformatf("dirty sector %h of the victim not written", addr_of_sector(sector)));
        end
      end
    end
    check_case(victims == 1, name, $sformatf("%0d of the four lines written back for one allocation", victims));
    if (round == 1) begin
      check_case(load.latency <= 12, name, $sformatf("load of the allocated sector took %0d cycles, above the hit limit of 12", load.latency));
    end

    // The release writes the sector once, and every dirty sector reads back
    push(1, make_release());
    wait_clients(4000);
    check_case(count_writes(stored) == 1, name, $sformatf("%0d writes of %h at the release, expected one", count_writes(stored),
                                                          addr_of_sector(stored)));
    for (int k = 0; k < 5; k++) begin
      for (int x = 0; x < 4; x++) begin
        check = make_load(sector_of(make_addr(tags[k], set, slice, x)));
        push(3, check);
      end
    end
    wait_clients(4000);
  end
endtask

// ===========================================================================
// Back-to-back loads of one sector
// ===========================================================================

// Cycles in which a stream of requests, presented back to back, was not
// accepted, from the acceptance of its first request to its last
function automatic int stream_stalls(Request stream[$]);
  longint cycles;
  cycles = stream[stream.size() - 1].cycle_accept - stream[0].cycle_accept;
  return int'(cycles) - (stream.size() - 1);
endfunction

// 1200 loads of a hitting sector, measured from the 17th, then a full store
// and 300 loads, measured from the store. One stall is allowed in each.
task automatic case_load_stream();
  string   name;
  string   figure;
  sector_t sector;
  Request  stream[$];
  Request  request;
  Request  store;
  int      stalls;
  real     rate;
  name = "load_stream";
  phase(name);
  wait_clients(20000);
  sector = owned_sector(0, 3, 62, 44000, 1);
  push(0, make_load(sector));
  wait_clients(4000);
  gpu_cycles(20);

  for (int round = 0; round < 2; round++) begin
    stream.delete();
    if (round == 1) begin
      store = make_store(0, sector, '1, 1'b0);
      push(0, store);
      stream.push_back(store);
    end
    for (int i = 0; i < (round == 1 ? 300 : 1200); i++) begin
      request = make_load(sector);
      push(0, request);
      if (round == 1 || i >= 16) begin
        stream.push_back(request);
      end
    end
    wait_clients(8000);
    stalls = stream_stalls(stream);
    rate   = real'(stream.size() - 1) / real'(stream.size() - 1 + stalls);
    figure = round == 1 ? "loads_per_cycle_after_store" : "loads_per_cycle_one_sector";
    $display("%s: %0d requests accepted with %0d stalls", name, stream.size(), stalls);
    $display("FIGURE %s %0.3f", figure, rate);
    check_case(stalls <= 1, name, $sformatf("back-to-back loads of one hitting sector%0s accepted at %0.3f per cycle, expected 1.000",
                                            round == 1 ? " after a full store" : "", rate));
    if (round == 1) begin
      check_case(request.rdata == store.data, name, "load stream does not return the full store");
    end
  end
endtask

// ===========================================================================
// Traffic beside a held client
// ===========================================================================

// Client 3 holds its responses over 20 load misses of slice s. Clients 0 to
// 2 each store in full and in part to slice s and in part to slice s + 2,
// load their slice s + 2 sector back and a missing one, and release. All of
// that is answered while client 3 still holds, and the releases have written
// the stores. Each client's load of its slice s sector comes last, since its
// response may wait behind client 3's in slice s's queue. The tests run the
// case once for every slice, since each slice defers loads in its own queue.
task automatic case_held_client_traffic(int slice);
  string   name;
  Request  loads[$];
  Request  stores[NUM_CLIENTS][3];
  Request  near_loads[NUM_CLIENTS];
  Request  misses[NUM_CLIENTS];
  Request  releases[NUM_CLIENTS];
  Request  held_loads[NUM_CLIENTS];
  sector_t sector;
  int      other;
  int      base;
  name  = $sformatf("held_client_traffic_slice%0d", slice);
  other = (slice + 2) % NUM_SLICES;
  base  = 46100 + 1000 * slice;
  phase(name);
  quiet_cache(name);
  hold_client3(base, slice, loads);

  for (int c = 0; c < 3; c++) begin
    stores[c][0] = make_store(c, owned_sector(c, slice, 20, base + 100, c), '1, 1'b0);
    stores[c][1] = make_store(c, owned_sector(c, slice, 21, base + 100, c), 32'h00FF_F00F, 1'b1);
    stores[c][2] = make_store(c, owned_sector(c, other, 20, base + 100, c), 32'hF00F_0FF0, 1'b0);
    near_loads[c] = make_load(sector_of(stores[c][2].addr));
    misses[c]     = make_load(sector_of(make_addr(base + 200 + c, 22, other, c)));
    releases[c]   = make_release();
    held_loads[c] = make_load(sector_of(stores[c][0].addr));
    for (int k = 0; k < 3; k++) begin
      push(c, stores[c][k]);
    end
    push(c, near_loads[c]);
    push(c, misses[c]);
    push(c, releases[c]);
    push(c, held_loads[c]);
  end
  for (int c = 0; c < 3; c++) begin
    wait_done(releases[c], RELEASE_ANSWER_BOUND, name);
    wait_done(near_loads[c], MISS_ANSWER_BOUND, name);
    wait_done(misses[c], MISS_ANSWER_BOUND, name);
  end
  for (int c = 0; c < 3; c++) begin
    if (releases[c].done) begin
      $display("%s: client %0d release answered in %0d cycles", name, c, releases[c].latency);
      check_case(!releases[c].error, name, $sformatf("release of client %0d answered with rsp_error", c));
      for (int k = 0; k < 3; k++) begin
        sector = sector_of(stores[c][k].addr);
        check_case(count_writes(sector) == 1, name, $sformatf("client %0d release answered with %0d writes of its stored sector %h",
                                                              c, count_writes(sector), addr_of_sector(sector)));
      end
    end
    if (near_loads[c].done) begin
      check_case(near_loads[c].rdata == merged(initial_data(sector_of(near_loads[c].addr)), stores[c][2]), name,
                 $sformatf("client %0d load of %h does not return its partial store", c, near_loads[c].addr));
    end
  end
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  for (int c = 0; c < 3; c++) begin
    wait_done(held_loads[c], 4000, name);
    check_case(held_loads[c].rdata == stores[c][0].data, name, $sformatf("client %0d load of %h does not return its full store",
                                                                         c, held_loads[c].addr));
  end
endtask

// All four clients hold their responses. Client c loads, stores and misses
// only in its own slices c and c + 4 (c alone at 4 slices), stores in full
// to slice c + 1 of the next client and releases, then loads that sector
// last. The clients then take their responses in turn. Each must get
// everything but that last load while the later clients still hold, since
// a release and the loads of slices that hold no other client's responses
// wait for no other client.
task automatic case_held_all_clients();
  string   name;
  Request  first_store[NUM_CLIENTS];
  Request  second_store[NUM_CLIENTS];
  Request  next_store[NUM_CLIENTS];
  Request  first_load[NUM_CLIENTS];
  Request  second_load[NUM_CLIENTS];
  Request  next_load[NUM_CLIENTS];
  Request  releases[NUM_CLIENTS];
  Request  answered[NUM_CLIENTS][$];
  Request  request;
  sector_t home;
  longint  freed;
  name = "held_all_clients";
  phase(name);
  quiet_cache(name);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    clients[c].rsp_ready_percent = 0;
  end

  for (int c = 0; c < NUM_CLIENTS; c++) begin
    home            = owned_sector(c, c, 24, 46400, c);
    first_store[c]  = make_store(c, home, '1, 1'b0);
    first_load[c]   = make_load(home);
    second_store[c] = make_store(c, home, 32'h0FF0_F00F, 1'b1);
    second_load[c]  = make_load(home);
    next_store[c]   = make_store(c, owned_sector(c, (c + 1) % 4, 25, 46400, c), '1, 1'b0);
    next_load[c]    = make_load(sector_of(next_store[c].addr));
    releases[c]     = make_release();
    push(c, first_store[c]);
    push(c, first_load[c]);
    answered[c].push_back(first_load[c]);
    for (int i = 0; i < 20; i++) begin
      request = make_load(sector_of(make_addr(46500 + i, 26 + i % 3, i % 5 == 4 ? (c + 4) % NUM_SLICES : c, i % 4)));
      push(c, request);
      answered[c].push_back(request);
    end
    push(c, second_store[c]);
    push(c, second_load[c]);
    answered[c].push_back(second_load[c]);
    push(c, next_store[c]);
    push(c, releases[c]);
    answered[c].push_back(releases[c]);
    push(c, next_load[c]);
  end
  gpu_cycles(400);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    check_case(!first_load[c].done, name, "load answered while rsp_ready is low");
  end

  // Clients take their responses in turn
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    freed = gpu_cycle;
    clients[c].rsp_ready_percent = 100;
    foreach (answered[c][i]) begin
      wait_done(answered[c][i], RELEASE_ANSWER_BOUND, name);
    end
    if (answered[c][$].done) begin
      $display("%s: client %0d answered within %0d cycles of taking its responses", name, c, int'(gpu_cycle - freed));
    end
    if (releases[c].done) begin
      check_case(!releases[c].error, name, $sformatf("release of client %0d answered with rsp_error", c));
      check_case(count_writes(sector_of(next_store[c].addr)) == 1, name,
                 $sformatf("release of client %0d answered before its store to %h of slice %0d was written", c, next_store[c].addr, (c + 1) % 4));
    end
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_done(next_load[c], 4000, name);
    check_case(first_load[c].rdata == first_store[c].data, name, $sformatf("client %0d first load of %h does not return its full store", c, first_load[c].addr));
    check_case(second_load[c].rdata == merged(first_store[c].data, second_store[c]), name,
               $sformatf("client %0d second load of %h does not return its partial store over the full one", c, second_load[c].addr));
    check_case(next_load[c].rdata == next_store[c].data, name, $sformatf("client %0d load of %h does not return its full store", c, next_load[c].addr));
  end
endtask

// ===========================================================================
// Store to a sector whose load waits on a held client
// ===========================================================================

// Client 3 holds its responses over 20 load misses of slice 0 in lines of
// client 2. Client 2 then stores in full to the sector of one of these
// loads, and client 1 releases. The release covers nothing of client 3 and
// must be answered while client 3 still holds. After 600 cycles load 12
// waits in a filled miss entry and load 17 in the defer queue.
task automatic case_held_store(int place);
  string   name;
  Request  loads[$];
  Request  request;
  Request  store;
  Request  release_request;
  Request  check;
  sector_t sectors[$];
  name = $sformatf("held_store_%0d", place);
  phase(name);
  quiet_cache(name);
  clients[3].rsp_ready_percent = 0;
  for (int i = 0; i < 20; i++) begin
    sectors.push_back(owned_sector(2, 0, (40 + i) % NUM_SETS, 47000 + 100 * place, i % 4));
    request = make_load(sectors[i]);
    push(3, request);
    loads.push_back(request);
  end
  gpu_cycles(600);

  store           = make_store(2, sectors[place], '1, 1'b0);
  release_request = make_release();
  push(2, store);
  gpu_cycles(20);
  push(1, release_request);
  wait_done(release_request, RELEASE_ANSWER_BOUND, name);
  if (release_request.done) begin
    $display("%s: client 1 release answered in %0d cycles", name, release_request.latency);
  end
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  wait_done(release_request, 4000, name);
  check = make_load(sectors[place]);
  push(2, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of %h after the store does not return it", check.addr));
endtask

// ===========================================================================
// Release behind a load to a held client's slice
// ===========================================================================

// Client 3 holds its responses over 20 load misses of slice 0. Client 0
// loads a sector of slice 0, whose answer may wait for client 3, then
// stores to slice 2 and releases. The release must be answered while
// client 3 still holds.
task automatic case_held_load_release();
  string   name;
  Request  loads[$];
  Request  load;
  Request  store;
  Request  release_request;
  name = "held_load_release";
  phase(name);
  quiet_cache(name);
  hold_client3_slice0(47500, loads);

  load            = make_load(sector_of(make_addr(47600, 33, 0, 1)));
  store           = make_store(0, owned_sector(0, 2, 33, 47600, 2), '1, 1'b0);
  release_request = make_release();
  push(0, load);
  push(0, store);
  push(0, release_request);
  wait_done(release_request, RELEASE_ANSWER_BOUND, name);
  if (release_request.done) begin
    $display("%s: client 0 release answered in %0d cycles", name, release_request.latency);
    check_case(count_writes(sector_of(store.addr)) == 1, name, "release answered before its store was written");
  end
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  wait_done(load, 4000, name);
  wait_done(release_request, 4000, name);
endtask
