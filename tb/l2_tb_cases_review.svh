// =============================================================================
// l2_tb_cases_review.svh : turns, drain rate, power-down and reset corners
// =============================================================================

// ===========================================================================
// Client output merge
// ===========================================================================

// Answers of one half, accepted well before a time and not given by then
function automatic int half_waiting_at(Request loads[$], int half, real t);
  int count;
  count = 0;
  foreach (loads[i]) begin
    if (half_of(slice_of(sector_of(loads[i].addr))) == half && loads[i].t_accept < t - 30.0 * gpu_period_ns
        && loads[i].t_response >= t) begin
      count++;
    end
  end
  return count;
endfunction

// The client output register takes both halves, the release answers and
// the reserved answers through a 4-to-1 round-robin merge, so a half with an
// answer ready waits for at most three other answers. In any four answers in
// a row, given while both halves still have several answers waiting, each
// half answers at least once.
function automatic void check_half_turns(int client, Request loads[$], string name);
  Request order[$];
  int     halves[4];
  int     seen;
  int     windows;
  foreach (loads[i]) begin
    order.push_back(loads[i]);
  end
  order.sort() with (item.t_response);
  windows = 0;
  for (int j = 0; j + 3 < order.size(); j++) begin
    if (half_waiting_at(loads, 0, order[j].t_response) < 6 || half_waiting_at(loads, 1, order[j].t_response) < 6) begin
      continue;
    end
    windows++;
    seen = 0;
    for (int k = 0; k < 4; k++) begin
      halves[k] = half_of(slice_of(sector_of(order[j + k].addr)));
      seen      = seen | (1 << halves[k]);
    end
    if (seen != 3) begin
      fail($sformatf("%s: client %0d took four answers in a row from half %0d (from %0.3f ns), while the other half had %0d answers waiting",
                     name, client, halves[0], order[j].t_response, half_waiting_at(loads, 1 - halves[0], order[j].t_response)));
      return;
    end
  end
  note($sformatf("%s: client %0d checked in %0d windows of four answers", name, client, windows));
  if (windows < 16) begin
    fail($sformatf("%s: client %0d had both halves waiting for only %0d answers", name, client, windows));
  end
endfunction

// Hits of one client to all eight slices pile up behind rsp_ready held low,
// then leave with rsp_ready high in every cycle, so both halves keep
// answers ready at the client merge throughout
task automatic case_return_client_turns();
  string  name;
  Request loads[$];
  Request request;
  name = "return_client_turns";
  phase(name);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int n = 0; n < 4 * NUM_SLICES; n++) begin
      push(c, make_load(sector_of(make_addr(26100 + c, 51, n % NUM_SLICES, n / NUM_SLICES))));
    end
  end
  wait_clients(8000);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    loads.delete();
    clients[c].rsp_ready_percent = 0;
    for (int n = 0; n < 12 * NUM_SLICES; n++) begin
      request = make_load(sector_of(make_addr(26100 + c, 51, n % NUM_SLICES, (n / NUM_SLICES) % 4)));
      push(c, request);
      loads.push_back(request);
    end
    gpu_cycles(300);
    clients[c].rsp_ready_percent = 100;
    wait_clients(8000);
    check_half_turns(c, loads, name);
  end
endtask

// ===========================================================================
// Power-down with the last work inside one slice
// ===========================================================================

// A load miss of one slice waits for its data while power-down drains and
// waits, so that when the data comes every other unit of the design is
// empty and the load's answer is still to be made inside the slice. The
// client then holds rsp_ready at 0, which must keep the slices on until the
// answer has been taken at the port.
task automatic case_power_down_last_answer(int slice);
  string   name;
  sector_t sector;
  Request  miss;
  Request  after;
  int      reads;
  int      client;
  bit      done;
  name = $sformatf("power_down_last_answer_slice%0d", slice);
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  wait_fabric_idle(4000);
  client = slice % NUM_CLIENTS;
  sector = owned_sector(client, slice, 44, 28500, slice % 4);
  reads  = count_reads(sector);
  held_reads[sector] = 1'b1;
  miss = make_load(sector);
  push(client, miss);
  wait_reads(sector, reads + 1, 3000, name);
  fork
    u_power.power_down(40000, done);
    begin
      fabric_cycles(300);
      check_case(pm_off_ack === 1'b0, name, $sformatf("pm_off_ack rose while a load miss of slice %0d waits for its data", slice));
      clients[client].rsp_ready_percent = 0;
      held_reads.delete(sector);
      fabric_cycles(300);
      check_case(pm_off_ack === 1'b0, name, $sformatf("pm_off_ack rose while the answer of a load of slice %0d waits at client %0d with rsp_ready low",
                                                      slice, client));
      check_case(!miss.done, name, "load answered while rsp_ready is low");
      clients[client].rsp_ready_percent = 100;
    end
  join
  if (!done) begin
    return;
  end
  check_case(miss.done, name, $sformatf("load miss of slice %0d, the last work in the design, not answered before pm_off_ack", slice));
  check_nothing_outstanding(name);
  u_power.power_up(40000, done);
  if (!done) begin
    return;
  end
  after = make_load(sector);
  push(client, after);
  wait_done(after, 4000, name);
  check_case(after.rdata == model.read_fabric(sector), name, "load after power-up did not return the fabric's data");
endtask

// ===========================================================================
// Release flags of one table entry
// ===========================================================================

// For each client from first to last, a release of 32 writes whose last
// Comp is the one of the given table entry waits for that Comp
task automatic case_release_entry_flags(int entry, int first = 0, int last = NUM_CLIENTS - 1);
  string  name;
  Request release_request;
  int     waited;
  name = $sformatf("release_entry%0d_flags", entry);
  phase(name);
  wait_clients(20000);
  for (int c = first; c <= last; c++) begin
    knobs.comp_hold = 1;
    for (int i = 0; i < 32; i++) begin
      push(c, make_store(c, owned_sector(c, i % NUM_SLICES, 46 + i / NUM_SLICES / 4, 12900 + 40 * c, i / NUM_SLICES % 4), '1, 1'b1));
    end
    release_request = make_release();
    push(c, release_request);
    waited = 0;
    while (outstanding_writes < 32 && waited < 4000) begin
      @(posedge clk_gpu);
      waited++;
    end
    check_case(u_fabric.write_txnid_outstanding(entry), name, $sformatf("write txnid %02h not outstanding with 32 writes issued", entry));
    held_txnid      = entry;
    knobs.comp_hold = 0;
    waited = 0;
    while (outstanding_writes > 1 && waited < 4000) begin
      @(posedge clk_gpu);
      waited++;
    end
    gpu_cycles(150);
    check_case(!release_request.done, name, $sformatf("release of client %0d answered while the Comp of its write txnid %02h is held back", c, entry));
    held_txnid = -1;
    wait_done(release_request, 4000, name);
  end
endtask

// ===========================================================================
// GPU reset in the power-down drain wait
// ===========================================================================

// Writes reach the fabric and their Comps are held while power-down waits
// for them. A GPU reset in that wait loses the slices' contents, but the
// writes stay outstanding at the fabric, so pm_off_ack must stay low until
// their Comps have come.
task automatic case_gpu_reset_drain_wait();
  string   name;
  sector_t sectors[8];
  int      writes[8];
  bit      done;
  bit      early;
  name = "gpu_reset_drain_wait";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  wait_fabric_idle(4000);
  for (int i = 0; i < 8; i++) begin
    sectors[i] = owned_sector(1, i, 47, 29000, i % 4);
    writes[i]  = count_writes(sectors[i]);
    held_comps[sectors[i]] = 1'b1;
    push(1, make_store(1, sectors[i], '1, 1'b1));
  end
  push(1, make_release());
  for (int i = 0; i < 8; i++) begin
    wait_writes(sectors[i], writes[i] + 1, 4000, name);
  end
  early = 1'b0;
  fork
    u_power.power_down(40000, done);
    begin
      fabric_cycles(200);
      check_case(pm_off_ack === 1'b0, name, "pm_off_ack rose while eight writes wait for their Comps");
      gpu_reset_pulse(6);
      repeat (800) begin
        @(posedge clk_fabric);
        if (pm_off_ack === 1'b1 && outstanding_writes > 0 && !early) begin
          early = 1'b1;
          fail($sformatf("%s: pm_off_ack rose after a GPU reset in the drain wait with %0d writes outstanding at the fabric",
                         name, outstanding_writes));
        end
      end
      for (int i = 0; i < 8; i++) begin
        held_comps.delete(sectors[i]);
      end
    end
  join
  if (!done) begin
    return;
  end
  wait_fabric_idle(4000);
  check_nothing_outstanding(name);
  u_power.power_up(40000, done);
endtask

// ===========================================================================
// Drain rate
// ===========================================================================

// Sectors on txdat per fabric cycle, from the first data flit after the
// release to the last, while the release drains the dirty sectors stored
// before it
task automatic measure_drain(int slices, string figure);
  string   name;
  sector_t sector;
  Request  release_request;
  longint  flits_start;
  longint  flits_last;
  longint  first_cycle;
  longint  last_cycle;
  int      client;
  int      sectors;
  int      waited;
  real     rate;
  name = {"drain_rate_", figure};
  phase(name);

  // Nothing dirty elsewhere
  release_request = make_release();
  push(0, release_request);
  wait_done(release_request, 8000, name);
  sectors = 0;
  for (int s = 0; s < slices; s++) begin
    client = s % NUM_CLIENTS;
    for (int n = 0; n < 64; n++) begin
      sector = owned_sector(client, (3 + s) % NUM_SLICES, 8 + n / 4, 30000 + 50 * s, n % 4);
      push(client, make_store(client, sector, '1, 1'b0));
      sectors++;
    end
  end
  wait_clients(20000);
  wait_fabric_idle(4000);
  gpu_cycles(50);
  flits_start     = data_flits_seen;
  release_request = make_release();
  push(0, release_request);
  first_cycle = -1;
  last_cycle  = -1;
  flits_last  = flits_start;
  waited      = 0;
  while (!release_request.done && waited < 20000) begin
    @(posedge clk_fabric);
    waited++;
    #(0.01);
    if (data_flits_seen != flits_last) begin
      if (first_cycle < 0) begin
        first_cycle = fabric_cycle;
      end
      last_cycle = fabric_cycle;
      flits_last = data_flits_seen;
    end
  end
  wait_done(release_request, 8000, name);
  check_case(flits_last - flits_start >= sectors, name, $sformatf("%0d data flits for %0d dirty sectors", flits_last - flits_start, sectors));
  if (first_cycle < 0 || last_cycle <= first_cycle) begin
    fail($sformatf("%s: no drain window measured", name));
    return;
  end
  rate = real'(flits_last - flits_start) / real'(last_cycle - first_cycle + 1);
  $display("drain of %0d slices: %0d sectors in %0d fabric cycles", slices, flits_last - flits_start, last_cycle - first_cycle + 1);
  $display("FIGURE %s %0.3f", figure, rate);
endtask

task automatic case_drain_rate();
  wait_clients(20000);
  fast_fabric();
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  measure_drain(1, "drain_sectors_per_fabric_cycle_single");
  measure_drain(NUM_SLICES, "drain_sectors_per_fabric_cycle");
endtask

// ===========================================================================
// Read in the link register across a GPU reset
// ===========================================================================

// Load misses of fresh sectors with no request credit at the fabric: the
// first reads spend the credits that the link holds, and the next wait in
// the link and its register. A GPU reset alone loses the loads. Each read
// handed to the link before the reset leaves once when credits return, and
// no other does. Full stores then write every sector, and the data of the
// old reads, held until after those stores, must not be installed over them.
task automatic case_gpu_reset_read_in_link();
  string   name;
  sector_t sectors[$];
  int      reads[$];
  Request  stores[$];
  Request  loads[$];
  int      waited;
  int      sent_before;
  int      sent_after;
  name = "gpu_reset_read_in_link";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  wait_fabric_idle(4000);
  waited = 0;
  while (u_fabric.credits_held[TXREQ] < MAX_CREDITS && waited < 4000) begin
    @(posedge clk_fabric);
    waited++;
  end
  knobs.credits[TXREQ] = 0;
  for (int i = 0; i < 32; i++) begin
    sectors.push_back(owned_sector(0, i % NUM_SLICES, 48 + i / NUM_SLICES, 31000, i % 4));
    reads.push_back(count_reads(sectors[i]));
    held_reads[sectors[i]] = 1'b1;
    push(0, make_load(sectors[i]));
  end
  gpu_cycles(400);
  sent_before = 0;
  foreach (sectors[i]) begin
    sent_before += count_reads(sectors[i]) - reads[i];
  end
  check_case(sent_before == MAX_CREDITS, name, $sformatf("%0d reads left on %0d request credits", sent_before, MAX_CREDITS));
  check_case(u_fabric.credits_held[TXREQ] == 0, name, "the link kept request credits");
  gpu_reset_pulse(6);
  gpu_cycles(20);
  knobs.credits[TXREQ] = MAX_CREDITS;
  wait_clients(4000);
  gpu_cycles(300);
  sent_after = 0;
  foreach (sectors[i]) begin
    check_case(count_reads(sectors[i]) - reads[i] <= 1, name, $sformatf("read of %h sent %0d times", addr_of_sector(sectors[i]),
                                                                         count_reads(sectors[i]) - reads[i]));
    sent_after += count_reads(sectors[i]) - reads[i];
  end
  sent_after -= sent_before;
  check_case(sent_after >= 1, name, "no read waiting in the link was sent after the GPU reset");
  $display("%s: %0d reads on %0d credits before the GPU reset, %0d after it", name, sent_before, MAX_CREDITS, sent_after);

  // New data in every sector while the old reads are still unanswered
  for (int i = 0; i < sectors.size(); i++) begin
    stores.push_back(make_store(0, sectors[i], '1, 1'b1));
    push(0, stores[i]);
  end
  push(0, make_release());
  wait_clients(8000);
  held_reads.delete();
  wait_fabric_idle(4000);
  gpu_cycles(100);
  foreach (sectors[i]) begin
    loads.push_back(make_load(sectors[i]));
    push(i % NUM_CLIENTS, loads[i]);
  end
  wait_clients(8000);
  foreach (sectors[i]) begin
    check_case(loads[i].rdata == stores[i].data, name, $sformatf("load of %h did not return the store made after the GPU reset",
                                                                 addr_of_sector(sectors[i])));
  end
endtask

// ===========================================================================
// Poisoned data flit
// ===========================================================================

// Set by a check outside the bench once it has planted a parity error in
// the buffer entry of poison_sector
sector_t poison_sector;
bit      poison_planted = 1'b0;

// A partial write-through store opens a buffer entry, a byte parity bit of
// the entry is inverted from outside, and a release drains it. The data
// flit carries the poison bit, and the release returns rsp_error.
task automatic case_poison_flit();
  string  name;
  Request store;
  Request release_request;
  int     waited;
  name = "poison_flit";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  poison_sector = owned_sector(1, 5, 49, 32000, 2);
  poison_expected[poison_sector] = 1'b1;
  store = make_store(1, poison_sector, owned_mask(poison_sector, 1) & 32'h0000_FF0F, 1'b1);
  push(1, store);
  wait_accepted(store, 2000);
  waited = 0;
  while (!poison_planted && waited < 200) begin
    @(posedge clk_gpu);
    waited++;
  end
  if (!poison_planted) begin
    fail({name, ": no parity error was planted; the case needs the check of tests/poison around the bench"});
    return;
  end
  release_request = make_release();
  push(1, release_request);
  wait_done(release_request, 4000, name);
  check_case(poison_seen.exists(poison_sector) && poison_seen[poison_sector] == 1, name,
             $sformatf("the write of %h did not carry the poison bit", addr_of_sector(poison_sector)));
  check_case(release_request.error, name, "release covering a poisoned write answered without rsp_error");
  poison_expected.delete();
endtask
