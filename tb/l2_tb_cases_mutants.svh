// =============================================================================
// l2_tb_cases_mutants.svh : replays, single fills and deferred loads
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

// Client 3 misses on X and then holds over hits of the slice. The fabric
// holds X's fill back until the hits have filled the response queue, so the
// fill waits in a filled miss entry. Client 1 stores X in full, write-back. The
// store goes ahead into the bank and is not written out, and once client 3
// takes its responses the entry replays from the bank. A later load of
// client 1 hits and returns the store, so X is read from the fabric once.
// X's set has bit 1 set, and its neighbour set holds nothing of X.
task automatic case_replay_beside_store(int slice, int set, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  sector_t    fills[$];
  Request     held[$];
  Request     load;
  Request     store;
  Request     check;
  name = $sformatf("replay_beside_store_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(1, slice, set, base, 2);
  resident_sectors(base + 10, slice, sectors);

  held_reads[x] = 1'b1;
  load = make_load(x);
  push(3, load);
  wait_reads(x, 1, 2000, name);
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
// Rounds
// ===========================================================================

task automatic replay_rounds();
  case_replay_beside_store(2 % NUM_SLICES, 42, 120000);
endtask
