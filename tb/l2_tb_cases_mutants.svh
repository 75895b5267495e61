// =============================================================================
// l2_tb_cases_mutants.svh : replays, single fills, deferred loads and owners
// =============================================================================

// ===========================================================================
// One read per pending sector
// ===========================================================================

// A request to a sector with a pending miss waits until the fill has
// arrived, so a slice never reads a sector that it is already reading. The
// flit is checked half a fabric cycle before the edge that takes it, ahead
// of the fabric model's own record of it. A read issued before a GPU reset
// survives it at the fabric while the slice forgets it, and the link may
// still send one after the reset, so only reads from 200 ns after the end of
// the last reset of either domain count.
bit  reads_since_reset[sector_t];
real reads_counted_from_ns = 0.0;

always @(negedge rst_gpu_n) begin
  reads_since_reset.delete();
end

always @(posedge rst_gpu_n) begin
  reads_counted_from_ns = $realtime + 200.0;
end

always @(negedge clk_fabric) begin
  if (!rst_fabric_n) begin
    reads_since_reset.delete();
    reads_counted_from_ns = $realtime + 200.0;
  end else if (txreq_flitv === 1'b1 && txreq_flit[51:48] == 4'd1) begin
    if (reads_since_reset.exists(txreq_flit[39:5]) && u_fabric.read_outstanding_to_sector(txreq_flit[39:5])) begin
      fail($sformatf("ReadNoSnp of %h while a read of that sector is outstanding", {txreq_flit[39:5], 5'd0}));
    end
    if (rst_gpu_n && $realtime > reads_counted_from_ns) begin
      reads_since_reset[txreq_flit[39:5]] = 1'b1;
    end
  end
end

// ===========================================================================
// Replay of a filled entry beside another client's store
// ===========================================================================

// Client 3 misses on X and then holds over hits of the slice. Client 0
// holds miss entries 0 to 4 meanwhile, so X takes entry 5. The fabric holds
// X's fill back until the hits have filled the response queue, so the fill
// waits in a filled miss entry. Client 1 stores X in full, write-back. The
// store goes ahead into the bank and is not written out, and once client 3
// takes its responses the entry replays from the bank. A later load of
// client 1 hits and returns the store, so X is read from the fabric once.
// X's set has bit 1 set, and its neighbour set holds nothing of X.
task automatic case_replay_beside_store(int slice, int set, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  sector_t    fills[$];
  sector_t    others[$];
  Request     held[$];
  Request     ahead[$];
  Request     load;
  Request     store;
  Request     check;
  name = $sformatf("replay_beside_store_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(1, slice, set, base, 2);
  resident_sectors(base + 10, slice, sectors);

  held_misses(0, slice, 5, base + 20, set + 6, others, ahead, name);
  held_reads[x] = 1'b1;
  load = make_load(x);
  push(3, load);
  wait_reads(x, 1, 2000, name);
  release_reads(others);
  foreach (ahead[i]) begin
    wait_done(ahead[i], 4000, name);
  end

  hold_client3_hits(sectors, held);
  held.push_back(load);
  gpu_cycles(100);
  fills.push_back(x);
  release_reads(fills);
  gpu_cycles(80);
  expect_waiting(load, name);

  store = make_store(1, x, '1, 1'b0);
  push(1, store);
  wait_accepted(store, 1000);
  gpu_cycles(80);
  check_case(count_writes(x) == 0, name,
             $sformatf("write-back store of client 1 to %h written to the fabric without a release", addr_of_sector(x)));

  free_client3(held, name);
  wait_clients(4000);
  check = make_load(x);
  push(1, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name,
             $sformatf("load of client 1 to %h after its store does not return it", check.addr));
  check_case(check.latency <= 12, name,
             $sformatf("load of client 1 to %h took %0d cycles, expected a hit", check.addr, check.latency));
  check_case(count_reads(x) == 1, name,
             $sformatf("%h read %0d times from the fabric, expected once", addr_of_sector(x), count_reads(x)));
endtask

// ===========================================================================
// One line of a set per client
// ===========================================================================

// Clients 0, 2 and 3 take miss entries 0 to 6 with misses in other sets, so
// client 1's miss on A takes the last entry. Once the others have been
// answered, client 1 loads B, another line of A's set, while the fabric
// holds A's read. A client holds entries of one line in a set at most, so B
// waits in the defer queue and is read only after A has been answered. A
// takes the last entry so that the case does not rest on where the table
// keeps it.
task automatic case_second_line_in_set(int slice, int set, int base);
  string   name;
  sector_t a;
  sector_t b;
  sector_t sectors[$];
  sector_t others[$];
  Request  loads[$];
  Request  taken[$];
  Request  first;
  Request  second;
  name = $sformatf("second_line_in_set_slice%0d", slice);
  phase(name);
  quiet_cache(name);

  held_misses(0, slice, 5, base, set + 1, sectors, loads, name);
  others = sectors;
  taken  = loads;
  held_misses(2, slice, 1, base + 10, set + 6, sectors, loads, name);
  others.push_back(sectors[0]);
  taken.push_back(loads[0]);
  held_misses(3, slice, 1, base + 20, set + 7, sectors, loads, name);
  others.push_back(sectors[0]);
  taken.push_back(loads[0]);

  a = sector_of(make_addr(base + 30, set, slice, 0));
  b = sector_of(make_addr(base + 31, set, slice, 1));
  held_reads[a] = 1'b1;
  first = make_load(a);
  push(1, first);
  wait_reads(a, 1, 1000, name);
  release_reads(others);
  foreach (taken[i]) begin
    wait_done(taken[i], 4000, name);
  end

  second = make_load(b);
  push(1, second);
  gpu_cycles(200);
  check_case(count_reads(b) == 0, name,
             $sformatf("client 1 read %h while its miss on %h of the same set was outstanding", addr_of_sector(b), addr_of_sector(a)));

  others.delete();
  others.push_back(a);
  release_reads(others);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
endtask

// ===========================================================================
// Deferred load of a sector under read
// ===========================================================================

// Clients 0, 2, 3 and 1 fill the miss table in that order with held misses,
// so client 3's miss on P takes entry 6 and client 1's miss on Q, of another
// sector number than X, takes entry 7. Client 2 then loads X, finds no free
// entry and is deferred. Once P has been answered, client 3's miss on X takes
// entry 6, and client 0's misses are answered to give the deferred load
// room. That load must wait for X's fill, so X is read from the fabric once.
task automatic case_deferred_load_open_miss(int slice, int set, int base);
  string   name;
  sector_t x;
  sector_t sectors[$];
  sector_t early[$];
  sector_t late[$];
  sector_t sixth[$];
  Request  loads[$];
  Request  first[$];
  Request  last[$];
  Request  held_sixth;
  Request  owner;
  Request  deferred;
  name = $sformatf("deferred_load_open_miss_slice%0d", slice);
  phase(name);
  quiet_cache(name);

  held_misses(0, slice, 5, base, set + 1, early, first, name);
  held_misses(2, slice, 1, base + 10, set + 6, sectors, loads, name);
  late = sectors;
  last = loads;
  held_misses(3, slice, 1, base + 20, set + 7, sectors, loads, name);
  sixth      = sectors;
  held_sixth = loads[0];
  held_misses(1, slice, 1, base + 30, set + 8, sectors, loads, name);
  late.push_back(sectors[0]);
  last.push_back(loads[0]);

  x = sector_of(make_addr(base + 40, set, slice, 2));
  deferred = make_load(x);
  push(2, deferred);
  gpu_cycles(60);
  check_case(count_reads(x) == 0, name, $sformatf("client 2 read %h with every miss entry taken", addr_of_sector(x)));

  release_reads(sixth);
  wait_done(held_sixth, 4000, name);
  held_reads[x] = 1'b1;
  owner = make_load(x);
  push(3, owner);
  wait_reads(x, 1, 1000, name);
  release_reads(early);
  foreach (first[i]) begin
    wait_done(first[i], 4000, name);
  end
  gpu_cycles(100);
  check_case(count_reads(x) == 1, name,
             $sformatf("%h read %0d times while client 3's miss on it was outstanding", addr_of_sector(x), count_reads(x)));

  late.push_back(x);
  release_reads(late);
  last.push_back(owner);
  last.push_back(deferred);
  foreach (last[i]) begin
    wait_done(last[i], 4000, name);
  end
  check_case(deferred.rdata == owner.rdata, name, $sformatf("deferred load of %h returns other data than client 3's", addr_of_sector(x)));
endtask

// ===========================================================================
// Stores beside the drain walker's write
// ===========================================================================

// X is the only dirty sector of the slice, stored in full by client 2.
// Client 0 releases while client 2 keeps storing X in full, write-back, so
// the walker's read of X meets a store of X one stage ahead of it. The
// fabric acknowledges writes of X with an error until client 0's release
// has been answered and the last of them has its Comp. The failed write
// holds client 2's bytes, so client 2's next release must carry rsp_error.
task automatic case_stores_beside_walk(int slice, int set, int base);
  string   name;
  sector_t x;
  Request  stores[$];
  Request  releases[NUM_CLIENTS];
  Request  request;
  int      writes;
  int      waited;
  name = $sformatf("stores_beside_walk_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(2, slice, set, base, 1);
  push(2, make_store(2, x, '1, 1'b0));
  wait_clients(4000);

  writes = count_writes(x);
  failed_writes[x] = 1'b1;
  releases[0] = make_release();
  push(0, releases[0]);
  for (int i = 0; i < 48; i++) begin
    request = make_store(2, x, '1, 1'b0);
    push(2, request);
    stores.push_back(request);
  end
  wait_done(releases[0], 4000, name);
  foreach (stores[i]) begin
    wait_done(stores[i], 4000, name);
  end
  check_case(count_writes(x) > writes, name, $sformatf("release of client 0 answered before dirty %h was written", addr_of_sector(x)));
  waited = 0;
  while (u_fabric.write_outstanding_to_sector(x) && waited < 2000) begin
    @(posedge clk_gpu);
    waited++;
  end
  check_case(!u_fabric.write_outstanding_to_sector(x), name, $sformatf("write of %h not acknowledged within 2000 cycles", addr_of_sector(x)));
  failed_writes.delete();

  release_all(4'b0100, releases, name);
  check_case(releases[2].error, name,
             $sformatf("release of client 2 answered without rsp_error after a write of its stores to %h failed", addr_of_sector(x)));
endtask

// ===========================================================================
// Rounds
// ===========================================================================

task automatic replay_rounds();
  case_replay_beside_store(2 % NUM_SLICES, 42, 120000);
endtask

task automatic set_owner_rounds();
  case_second_line_in_set(3 % NUM_SLICES, 20, 121000);
  case_deferred_load_open_miss(5 % NUM_SLICES, 24, 123000);
  case_stores_beside_walk(4 % NUM_SLICES, 2, 122000);
endtask
