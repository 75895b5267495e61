// =============================================================================
// l2_tb_cases_contention.svh : shared banks, return merges, last busy slice
// =============================================================================

// ===========================================================================
// One bank of one slice
// ===========================================================================

// Partial write-back stores of client 0 to dirty sectors hold bank 1 of
// slice 6 for an extra cycle each, while the other clients bring every other
// kind of access to that bank: load hits (client 1), full stores (client 2),
// misses whose fills and victim reads use the bank (client 3), and the drain
// walk of a release. All four clients send to the slice together, so its
// arbiter interleaves them and each access meets a partial store at several
// distances. Every load is checked, and loads of all sectors follow.
task automatic case_bank_contention();
  string     name;
  sector_t   stored[4];
  sector_t   hits[4];
  sector_t   dirty[4];
  sector_t   sector;
  bit [31:0] mask;
  Request    request;
  name = "bank_contention";
  phase(name);
  fast_fabric();
  wait_clients(20000);
  for (int i = 0; i < 4; i++) begin
    stored[i] = owned_sector(0, 6, 20, 27000 + 64 * i, 1);
    hits[i]   = sector_of(make_addr(27300 + i, 21, 6, 1));
    dirty[i]  = owned_sector(2, 6, 22, 27000 + 64 * i, 1);
    push(0, make_store(0, stored[i], '1, 1'b0));
    push(1, make_load(hits[i]));
    push(2, make_store(2, dirty[i], '1, 1'b0));
  end
  wait_clients(8000);

  for (int round = 0; round < 4; round++) begin
    for (int n = 0; n < 16; n++) begin
      mask    = owned_mask(stored[n % 4], 0) & (32'h0000_FFF0 << ((n + round) % 13));
      request = make_store(0, stored[n % 4], mask, 1'b0);
      request.gap = (n + round) % 3 == 0 ? round : 0;
      push(0, request);

      request = make_load(hits[(n + round) % 4]);
      request.gap = n % 4 == round ? 1 : 0;
      push(1, request);

      // Full stores bring evicted lines back, so that the misses below
      // keep finding dirty victims
      push(2, make_store(2, dirty[(n + 2 * round) % 4], '1, 1'b0));

      sector = sector_of(make_addr(27500 + 16 * round + n, n % 2 == 0 ? 22 : 23 + n, 6, 1));
      request = make_load(sector);
      request.gap = (n + round) % 2;
      push(3, request);
      if (round == 3 && n == 6) begin
        push(1, make_release());
      end
    end
    wait_clients(8000);
  end

  // Releases of the other clients, whose addresses name bank 1, reach the
  // slice 0 to 3 cycles behind a partial store
  for (int round = 0; round < 24; round++) begin
    push(0, make_store(0, stored[round % 4], owned_mask(stored[round % 4], 0) & (32'h00F0_0F00 << (round % 5)), 1'b0));
    request = make_release();
    request.addr[6:5] = 2'd1;
    request.gap       = round % 4;
    push(1 + round % 3, request);
    wait_clients(4000);
  end

  // Every sector read back by its writer and by another client
  for (int i = 0; i < 4; i++) begin
    push(0, make_load(stored[i]));
    push(1, make_load(stored[i]));
    push(2, make_load(dirty[i]));
    push(3, make_load(dirty[i]));
    push(3, make_load(hits[i]));
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    push(c, make_release());
  end
  wait_clients(8000);
  for (int i = 0; i < 4; i++) begin
    push(1, make_load(stored[i]));
    push(0, make_load(dirty[i]));
  end
  wait_clients(8000);
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
  knobs.comp_delay_min = 2;
  knobs.comp_delay_max = 12;
  for (int ch = 0; ch < 3; ch++) begin
    knobs.credit_delay_max[ch] = 3;
  end
endtask

// ===========================================================================
// Return merges of each half
// ===========================================================================

function automatic int half_of(int slice);
  return (slice % 4) / 2;
endfunction

// Loads of a slice accepted well before a time and not answered by then
function automatic int waiting_at(Request loads[$], int slice, real t);
  int count;
  count = 0;
  foreach (loads[i]) begin
    if (slice_of(sector_of(loads[i].addr)) == slice && loads[i].t_accept < t - 30.0 * gpu_period_ns
        && loads[i].t_response >= t) begin
      count++;
    end
  end
  return count;
endfunction

// Each half's merge takes its four slices in turn. In any four answers in
// a row from one half, given while all four of its slices still have several
// answers waiting, each of them answers once.
function automatic void check_turns(int client, Request loads[$], string name);
  Request order[$];
  int     slices[4];
  int     seen;
  bit     all_waiting;
  int     windows;
  for (int half = 0; half < 2; half++) begin
    order.delete();
    foreach (loads[i]) begin
      if (half_of(slice_of(sector_of(loads[i].addr))) == half) begin
        order.push_back(loads[i]);
      end
    end
    order.sort() with (item.t_response);
    windows = 0;
    for (int j = 0; j + 3 < order.size(); j++) begin
      all_waiting = 1'b1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (half_of(s) == half && waiting_at(loads, s, order[j].t_response) < 4) begin
          all_waiting = 1'b0;
        end
      end
      if (!all_waiting) begin
        continue;
      end
      windows++;
      seen = 0;
      for (int k = 0; k < 4; k++) begin
        slices[k] = slice_of(sector_of(order[j + k].addr));
        seen      = seen | (1 << slices[k]);
      end
      if ($countones(seen) != 4) begin
        fail($sformatf("%s: client %0d answers from slices %0d %0d %0d %0d in a row, while all four slices of the half had answers waiting",
                       name, client, slices[0], slices[1], slices[2], slices[3]));
        return;
      end
    end
    note($sformatf("%s: client %0d half %0d checked in %0d windows of four answers", name, client, half, windows));
    if (windows < 8) begin
      fail($sformatf("%s: client %0d had all four slices of half %0d waiting for only %0d answers", name, client, half, windows));
    end
  end
endfunction

// Loads of one client to every slice, all hits, wait behind rsp_ready held
// low until each slice has answers queued, then drain through both halves
task automatic case_return_merge_turns();
  string   name;
  Request  loads[$];
  Request  request;
  name = "return_merge_turns";
  phase(name);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int n = 0; n < 4 * NUM_SLICES; n++) begin
      push(c, make_load(sector_of(make_addr(26000 + c, 50, n % NUM_SLICES, n / NUM_SLICES))));
    end
  end
  wait_clients(8000);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    loads.delete();
    clients[c].rsp_ready_percent = 0;
    for (int n = 0; n < 12 * NUM_SLICES; n++) begin
      request = make_load(sector_of(make_addr(26000 + c, 50, n % NUM_SLICES, (n / NUM_SLICES) % 4)));
      push(c, request);
      loads.push_back(request);
    end
    gpu_cycles(300);
    clients[c].rsp_ready_percent = 100;
    wait_clients(8000);
    check_turns(c, loads, name);
  end
endtask

// ===========================================================================
// Last busy slice at power-down
// ===========================================================================

// In turn for every slice, the read of a load miss in that slice is held
// until the rest of the power-down has finished. A second load and a store
// of the same sector wait behind the miss inside the slice. Once the read is
// let go the other slices are idle, so only this slice's idle output holds
// the power-down until both loads are answered and the store is written.
task automatic case_power_down_last_busy();
  string   name;
  sector_t sector;
  Request  miss;
  Request  second;
  Request  store;
  bit      done;
  int      reads;
  string   message;
  int      client;
  name = "power_down_last_busy";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  for (int slice = 0; slice < NUM_SLICES; slice++) begin
    client = slice % NUM_CLIENTS;
    sector = owned_sector(client, slice, 43, 28000, slice % 4);
    reads  = count_reads(sector);
    held_reads[sector] = 1'b1;
    miss   = make_load(sector);
    second = make_load(sector);
    store  = make_store(client, sector, 32'h0000_FF00, 1'b1);
    push(client, miss);
    push(client, second);
    push(client, store);
    wait_reads(sector, reads + 1, 3000, name);
    wait_accepted(store, 2000);
    fork
      u_power.power_down(40000, done);
      begin
        fabric_cycles(300);
        check_case(pm_off_ack === 1'b0, name, $sformatf("pm_off_ack rose while a load miss of slice %0d waits for its data", slice));
        held_reads.delete(sector);
      end
    join
    if (!done) begin
      return;
    end
    check_case(miss.done && second.done, name, $sformatf("loads of slice %0d, the only busy slice, not answered before pm_off_ack", slice));
    check_nothing_outstanding(name);
    if (!model.all_in_fabric(message)) begin
      fail($sformatf("%s: pm_off_ack rose before the store waiting in slice %0d reached the fabric: %s", name, slice, message));
    end
    u_power.power_up(40000, done);
    if (!done) begin
      return;
    end
  end
endtask
