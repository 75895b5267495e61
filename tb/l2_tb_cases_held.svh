// =============================================================================
// l2_tb_cases_held.svh : held clients, deferred loads and failed fills
// =============================================================================

// ===========================================================================
// Client 3 holds over hits
// ===========================================================================

// Client 3 loads ten sectors of one slice, then holds its responses and loads
// them again. The hits fill the slice's response queue and the return path
// behind it, and the last of them wait in the slice.
task automatic resident_sectors(int tag, int slice, output sector_t sectors[$]);
  sectors.delete();
  for (int i = 0; i < 10; i++) begin
    sectors.push_back(sector_of(make_addr(tag + i / 4, 36 + i / 4, slice, i % 4)));
    push(3, make_load(sectors[i]));
  end
  wait_clients(4000);
endtask

function automatic void hold_client3_hits(sector_t sectors[$], output Request loads[$]);
  Request request;
  loads.delete();
  clients[3].rsp_ready_percent = 0;
  foreach (sectors[i]) begin
    request = make_load(sectors[i]);
    push(3, request);
    loads.push_back(request);
  end
endfunction

// ===========================================================================
// Requests of a held client
// ===========================================================================

// Once client 3's response has headed the full queue, a partial
// write-through store of client 3 to that slice waits in the crossbar, and a
// release of client 1 drains the slice without it. Once client 3 takes its
// responses, its own release writes the store.
task automatic case_held_client_store(int slice);
  string   name;
  sector_t sectors[$];
  sector_t stored;
  Request  loads[$];
  Request  store;
  Request  other_release;
  Request  own_release;
  int      writes;
  name = $sformatf("held_client_store_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  resident_sectors(48000 + 100 * slice, slice, sectors);
  hold_client3_hits(sectors, loads);
  gpu_cycles(200);
  foreach (loads[i]) begin
    check_case(loads[i].accepted, name, $sformatf("held load %0d of client 3 not accepted", i));
  end

  stored = owned_sector(3, slice, 40, 48050 + 100 * slice, 2);
  writes = count_writes(stored);
  store  = make_store(3, stored, 32'h0FF0_F00F, 1'b1);
  push(3, store);
  gpu_cycles(100);
  other_release = make_release();
  push(1, other_release);
  wait_done(other_release, RELEASE_ANSWER_BOUND, name);
  gpu_cycles(100);
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");
  check_case(count_writes(stored) == writes, name,
             $sformatf("store of client 3 to %h written while slice %0d holds client 3 back", addr_of_sector(stored), slice));

  free_client3(loads, name);
  own_release = make_release();
  push(3, own_release);
  wait_done(own_release, RELEASE_ANSWER_BOUND, name);
  check_case(count_writes(stored) == writes + 1, name,
             $sformatf("release of client 3 answered with %0d writes of its stored sector %h", count_writes(stored) - writes,
                       addr_of_sector(stored)));
endtask

// ===========================================================================
// Deferred loads of one missing sector
// ===========================================================================

// Clients 0 and 1 take four and two miss entries with reads that the fabric
// holds back, the most that leaves an entry to each of clients 2 and 3.
// Behind client 3's hits, two loads of one missing sector wait for response
// room and move to the defer queue. When client 3 takes its responses, the
// first misses into the seventh entry and sends the fill read, which the
// fabric also holds. A further entry is freed, and the second load must
// still wait for the fill and then hit, so the sector is read once.
task automatic case_deferred_same_miss(int slice);
  string   name;
  sector_t sectors[$];
  sector_t taken[6];
  sector_t missing;
  Request  loads[$];
  Request  misses[6];
  Request  first;
  Request  second;
  name = $sformatf("deferred_same_miss_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  resident_sectors(48400 + 100 * slice, slice, sectors);
  for (int i = 0; i < 6; i++) begin
    taken[i]             = sector_of(make_addr(48470 + 100 * slice + i, 50 + i, slice, i % 4));
    held_reads[taken[i]] = 1'b1;
    misses[i]            = make_load(taken[i]);
    push(i < 4 ? 0 : 1, misses[i]);
    wait_reads(taken[i], 1, 1000, name);
  end

  hold_client3_hits(sectors, loads);
  missing = owned_sector(3, slice, 41, 48450 + 100 * slice, 1);
  held_reads[missing] = 1'b1;
  first  = make_load(missing);
  second = make_load(missing);
  push(3, first);
  push(3, second);
  gpu_cycles(300);
  check_case(first.accepted && second.accepted, name, "loads behind the held hits not accepted");
  check_case(count_reads(missing) == 0, name, $sformatf("%h read while its loads wait for response room", addr_of_sector(missing)));

  // The first load's read is held while an entry is freed for the second
  free_client3(loads, name);
  wait_reads(missing, 1, 1000, name);
  held_reads.delete(taken[0]);
  wait_done(misses[0], 1000, name);
  gpu_cycles(100);
  held_reads.delete(missing);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  check_case(count_reads(missing) == 1, name, $sformatf("two deferred loads of %h read it %0d times", addr_of_sector(missing),
                                                         count_reads(missing)));
  for (int i = 1; i < 6; i++) begin
    held_reads.delete(taken[i]);
  end
  wait_clients(4000);
endtask

// ===========================================================================
// Fills that fail beside good ones
// ===========================================================================

// Client 3 holds its responses and misses on five sectors, the most that
// one client holds while the others hold none, whose reads the fabric holds
// back. The first fill and hits of resident sectors fill the return path, so
// the last four fills arrive without response room and wait for replays. One
// of them fails, last or first. Its load alone gets rsp_error.
task automatic case_held_fill_error(int slice, bit failed_last);
  string   name;
  sector_t sectors[$];
  sector_t missing[5];
  Request  loads[$];
  Request  misses[5];
  int      base;
  int      order[4];
  name = $sformatf("held_fill_error_slice%0d_%0s", slice, failed_last ? "last" : "first");
  phase(name);
  quiet_cache(name);
  base = 48800 + 100 * slice + 40 * int'(failed_last);
  resident_sectors(base, slice, sectors);
  clients[3].rsp_ready_percent = 0;
  for (int i = 0; i < 5; i++) begin
    missing[i]             = owned_sector(3, slice, 52 + i, base + 20, i % 4);
    held_reads[missing[i]] = 1'b1;
    misses[i]              = make_load(missing[i]);
    push(3, misses[i]);
  end
  failed_reads[missing[3]] = 1'b1;
  for (int i = 0; i < 5; i++) begin
    wait_reads(missing[i], 1, 1000, name);
  end
  held_reads.delete(missing[0]);
  gpu_cycles(100);
  hold_client3_hits(sectors, loads);
  gpu_cycles(300);

  // Failed fill last or first among the four without room
  order = failed_last ? '{4, 1, 2, 3} : '{3, 4, 1, 2};
  foreach (order[i]) begin
    held_reads.delete(missing[order[i]]);
    gpu_cycles(60);
  end
  for (int i = 1; i < 5; i++) begin
    check_case(!misses[i].done, name, "load answered while rsp_ready is low");
  end

  free_client3(loads, name);
  for (int i = 0; i < 5; i++) begin
    wait_done(misses[i], 4000, name);
    if (i == 3) begin
      check_case(misses[i].error, name, $sformatf("load of %h answered without rsp_error, though its fill failed",
                                                  addr_of_sector(missing[i])));
    end else begin
      check_case(!misses[i].error, name, $sformatf("load of %h answered with rsp_error, though only the fill of %h failed",
                                                   addr_of_sector(missing[i]), addr_of_sector(missing[6])));
    end
  end
endtask

// ===========================================================================
// Forced drain beside a deferred load
// ===========================================================================

// Client 3's load of a sector of client 2 waits in the defer queue behind its
// hits, and a load of another set's sector in the same bank waits behind it.
// A partial store of client 2 to the first sector and a switch to
// write-through, whose forced drain meets the deferred loads, arrive
// meanwhile. The order of the store and the first load is free between two
// clients, so that load may return the data before or after the store. The
// second load meets the store's merged write in its bank and must still
// return its own sector.
task automatic case_drain_beside_deferred(int slice);
  string   name;
  sector_t sectors[$];
  sector_t shared;
  sector_t neighbour;
  Request  loads[$];
  Request  first;
  Request  second;
  Request  store;
  name = $sformatf("drain_beside_deferred_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  shared    = owned_sector(2, slice, 44, 49200 + 100 * slice, 1);
  neighbour = owned_sector(3, slice, 45, 49200 + 100 * slice, 1);
  push(2, make_load(shared));
  push(3, make_load(neighbour));
  resident_sectors(49250 + 100 * slice, slice, sectors);

  hold_client3_hits(sectors, loads);
  first  = make_load(shared);
  second = make_load(neighbour);
  push(3, first);
  push(3, second);
  gpu_cycles(200);
  store = make_store(2, shared, 32'h00FF_FF00, 1'b0);
  push(2, store);
  gpu_cycles(50);
  send_config(1'b1);
  gpu_cycles(300);
  check_case(!first.done && !second.done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  // The store is another client's, so it may pass the waiting load
  check_case(first.rdata == initial_data(shared) || first.rdata == merged(initial_data(shared), store), name,
             $sformatf("load of %h beside the store returns neither the data before it nor after it", addr_of_sector(shared)));
  check_case(second.rdata == initial_data(neighbour), name, $sformatf("load of %h does not return its own sector",
                                                                      addr_of_sector(neighbour)));
  wait_clients(4000);
  send_config(1'b0);
  gpu_cycles(300);
endtask

// ===========================================================================
// Loads of one client flooding a deferring slice
// ===========================================================================

// Behind client 3's held hits, client 0 sends 24 loads to the slice, which
// defers them. The crossbar lets one more load of each client in and keeps
// the rest at client 0's port, so a store and a release of client 1 still
// pass the slice while client 3 holds.
task automatic case_deferred_loads_flood(int slice);
  string   name;
  Request  loads[$];
  Request  flood[24];
  Request  store;
  Request  release_request;
  sector_t stored;
  int      base;
  name = $sformatf("deferred_loads_flood_slice%0d", slice);
  base = 52400 + 100 * slice;
  phase(name);
  quiet_cache(name);
  hold_client3(base, slice, loads);

  for (int i = 0; i < 24; i++) begin
    flood[i] = make_load(sector_of(make_addr(base + 30 + i, (10 + i) % NUM_SETS, slice, i % 4)));
    push(0, flood[i]);
  end
  gpu_cycles(100);

  stored          = owned_sector(1, slice, 37, base + 60, 1);
  store           = make_store(1, stored, 32'h00FF_FF00, 1'b1);
  release_request = make_release();
  push(1, store);
  push(1, release_request);
  wait_done(release_request, RELEASE_ANSWER_BOUND, name);
  $display("%s: client 1 release answered in %0d cycles", name, release_request.latency);
  check_case(count_writes(stored) == 1, name,
             $sformatf("release of client 1 answered with %0d writes of its stored sector %h", count_writes(stored), addr_of_sector(stored)));
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  free_client3(loads, name);
  foreach (flood[i]) begin
    wait_done(flood[i], 4000, name);
  end
endtask
