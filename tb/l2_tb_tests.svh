// =============================================================================
// l2_tb_tests.svh : test programs of the top-level testbench
// =============================================================================

// ===========================================================================
// Shared steps
// ===========================================================================

task automatic wait_quiet_fabric(int quiet_cycles, int limit_cycles);
  longint last_writes;
  int     quiet;
  int     waited;
  last_writes = writes_seen;
  quiet       = 0;
  waited      = 0;
  while ((quiet < quiet_cycles || !u_fabric.idle()) && waited < limit_cycles) begin
    @(posedge clk_fabric);
    waited++;
    if (writes_seen != last_writes) begin
      last_writes = writes_seen;
      quiet       = 0;
    end else begin
      quiet++;
    end
  end
  if (waited >= limit_cycles) begin
    fail($sformatf("fabric writes did not stop within %0d cycles", limit_cycles));
  end
endtask

function automatic void check_nothing_outstanding(string when);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    if (clients[c].outstanding.size() > 0) begin
      fail($sformatf("%s: client %0d still waits for %0d responses", when, c, clients[c].outstanding.size()));
    end
  end
  if (outstanding_writes != 0 || outstanding_reads != 0) begin
    fail($sformatf("%s: %0d writes and %0d reads outstanding at the fabric", when, outstanding_writes, outstanding_reads));
  end
endfunction

task automatic wait_accepted(Request request, int limit_cycles);
  int waited;
  waited = 0;
  while (!request.accepted && waited < limit_cycles) begin
    @(posedge clk_gpu);
    waited++;
  end
  if (!request.accepted) begin
    fail($sformatf("request to %h not accepted within %0d cycles", request.addr, limit_cycles));
  end
endtask

task automatic wait_snoops(int limit_cycles);
  int waited;
  waited = 0;
  while ((outstanding_snoops > 0 || snoop_queue.size() > 0) && waited < limit_cycles) begin
    @(posedge clk_fabric);
    waited++;
  end
  if (outstanding_snoops > 0 || snoop_queue.size() > 0) begin
    fail($sformatf("snoops still unanswered after %0d fabric cycles", limit_cycles));
  end
endtask

function automatic void sweep_loads(int gap);
  foreach (snoop_lines[i]) begin
    for (int s = 0; s < 4; s++) begin
      Request request;
      request     = make_load(sector_in_line(snoop_lines[i], s));
      request.gap = gap;
      push(random.range(0, NUM_CLIENTS - 1), request);
    end
  end
endfunction

function automatic void fast_fabric();
  for (int ch = 0; ch < 3; ch++) begin
    knobs.credits[ch]          = MAX_CREDITS;
    knobs.credit_delay_min[ch] = 1;
    knobs.credit_delay_max[ch] = 1;
  end
  knobs.read_delay_min = 2;
  knobs.read_delay_max = 6;
  knobs.comp_delay_min = 1;
  knobs.comp_delay_max = 4;
endfunction

// ===========================================================================
// Peak workload and throughput
// ===========================================================================

// Four clients each send one full sector per cycle to resident lines, every
// client on its own slice in every cycle, then all slices keep storing while
// a release drains the whole cache.
task automatic test_workload();
  int     tags[NUM_CLIENTS][NUM_SLICES];
  longint bytes_start;
  longint bytes_end;
  longint cycle_start;
  longint cycle_end;
  real    rate;
  real    drain_start;
  int     slice;
  int     sector;
  int     window;
  Request request;

  fast_fabric();
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    clients[c].rsp_ready_percent = 100;
    for (int s = 0; s < NUM_SLICES; s++) begin
      tags[c][s] = owned_tag(c, s, 8 + c, 100);
    end
  end

  // Allocate the lines
  phase("allocate_lines");
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int x = 0; x < 4; x++) begin
        push(c, make_store(c, sector_of(make_addr(tags[c][s], 8 + c, s, x)), '1, 1'b0));
      end
    end
  end
  wait_clients(20000);

  // Steady window
  phase("steady_window");
  window = 512;
  for (int n = 0; n < window + 256; n++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slice  = (n + 2 * c) % NUM_SLICES;
      sector = (n / NUM_SLICES + c) % 4;
      if (n % 2 == 0) begin
        request = make_store(c, sector_of(make_addr(tags[c][slice], 8 + c, slice, sector)), '1, 1'b0);
      end else begin
        request = make_load(sector_of(make_addr(tags[c][slice], 8 + c, slice, sector)));
        request.policy = 1'b0;
      end
      push(c, request);
    end
  end
  gpu_cycles(64);
  bytes_start = 0;
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    bytes_start += clients[c].accepted_bytes;
  end
  cycle_start = gpu_cycle;
  gpu_cycles(window);
  bytes_end = 0;
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    bytes_end += clients[c].accepted_bytes;
  end
  cycle_end = gpu_cycle;
  rate = real'(bytes_end - bytes_start) / real'(cycle_end - cycle_start);
  $display("steady window: %0d bytes in %0d cycles", bytes_end - bytes_start, cycle_end - cycle_start);
  $display("FIGURE bytes_per_cycle %0.2f", rate);
  wait_clients(20000);

  // Peak power: every slice stores while a release drains the cache
  phase("drain_under_stores");
  drain_start = $realtime;
  push(0, make_release());
  for (int n = 0; n < 384; n++) begin
    for (int c = 1; c < NUM_CLIENTS; c++) begin
      slice  = (n + 3 * c) % NUM_SLICES;
      sector = (n / NUM_SLICES + c) % 4;
      push(c, make_store(c, sector_of(make_addr(tags[c][slice], 8 + c, slice, sector)), '1, 1'b0));
    end
  end
  wait_clients(20000);
  $display("FIGURE drain_start_ns %0.1f", drain_start);
  $display("FIGURE drain_end_ns %0.1f", $realtime);
  case_drain_rate();
  settle();
endtask

// ===========================================================================
// Load-hit latency from every client to every slice
// ===========================================================================

task automatic test_latency();
  int      worst;
  int      worst_client;
  int      worst_slice;
  int      tag;
  int      miss;
  sector_t sector;
  Request  request;

  phase("load_hit_latency");
  fast_fabric();
  worst        = 0;
  worst_client = 0;
  worst_slice  = 0;
  for (int s = 0; s < NUM_SLICES; s++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      tag    = owned_tag(c, s, 20 + c, 200);
      sector = sector_of(make_addr(tag, 20 + c, s, (s + c) % 4));
      push(c, make_store(c, sector, '1, 1'b0));
      wait_clients(5000);
      gpu_cycles(24);
      request = make_load(sector);
      request.policy = 1'b0;
      push(c, request);
      wait_clients(5000);
      note($sformatf("client %0d slice %0d load hit %0d cycles", c, s, request.latency));
      if (request.latency > worst) begin
        worst        = request.latency;
        worst_client = c;
        worst_slice  = s;
      end
      gpu_cycles(8);
    end
  end

  // A miss, for the record
  request = make_load(sector_of(make_addr(900, 30, 3, 1)));
  push(1, request);
  wait_clients(5000);
  miss = request.latency;
  $display("load hit worst %0d cycles (client %0d, slice %0d), load miss %0d cycles", worst, worst_client, worst_slice, miss);
  $display("FIGURE load_hit_cycles %0d", worst);
  if (worst > 12) begin
    fail($sformatf("load hit took %0d cycles from client %0d to slice %0d, above 12", worst, worst_client, worst_slice));
  end
  case_return_merge_turns();
  case_return_client_turns();
  case_load_stream();
  settle();
endtask

// ===========================================================================
// Resets of one domain in mid-traffic
// ===========================================================================

task automatic test_reset_gpu();
  int lengths[3] = '{2, 9, 40};
  phase("gpu_reset_rounds");
  knobs.agent_per_mille = 20;
  knobs.snoop_per_mille = 20;
  for (int round = 0; round < 3; round++) begin
    random_traffic(250);
    gpu_cycles(random.range(250, 450));
    fork
      gpu_reset_pulse(lengths[round]);
      begin
        gpu_cycles(1);
        queue_first_accesses(3000 + 16 * round);
      end
    join
    gpu_cycles(600);
  end
  wait_clients(40000);
  case_gpu_reset_one_edge(8);
  case_gpu_reset_read_inflight();
  case_gpu_reset_write_inflight();
  case_gpu_reset_snoop_match(-3, 12);
  case_reset_drops_dirty(NUM_SLICES * NUM_SETS);
  case_every_set_replacement(NUM_SLICES * NUM_SETS);
  case_gpu_reset_read_in_link();
  knobs.agent_per_mille = 20;
  knobs.snoop_per_mille = 20;
  random_traffic(150);
  settle();
endtask

task automatic test_reset_fabric();
  int lengths[3] = '{3, 12, 50};
  phase("fabric_reset_rounds");
  knobs.agent_per_mille = 20;
  knobs.snoop_per_mille = 20;
  for (int round = 0; round < 3; round++) begin
    random_traffic(250);
    gpu_cycles(random.range(250, 450));
    fork
      fabric_reset_pulse(lengths[round]);
      begin
        fabric_cycles(1);
        queue_first_accesses(3100 + 16 * round);
      end
    join
    send_config(1'b0);
    send_snoop(snoop_lines[random.range(0, snoop_lines.size() - 1)], 1'b1, 1'b0, $realtime);
    gpu_cycles(600);
  end
  wait_clients(40000);
  case_fabric_reset_snoop();
  case_fabric_reset_reads();
  case_parked_load_fabric_reset(0, 10);
  case_parked_load_fabric_reset(NUM_SLICES - 1, 14);
  case_release_across_fabric_reset();
  case_loads_after_fabric_reset();
  case_fabric_reset_glitch(4);
  random_traffic(150);
  settle();
endtask

// ===========================================================================
// Power-down and power-up
// ===========================================================================

task automatic power_cycle(bit with_resets, bit slow_acks);
  bit      done;
  string   message;
  sector_t sector;
  Request  miss;

  // A load miss still waits for its data as the power manager asks
  phase(with_resets ? "power_cycle_resets" : "power_cycle_slow_acks");
  knobs.read_delay_min = 200;
  knobs.read_delay_max = 260;
  sector = sector_of(make_addr(4000 + 8 * int'(with_resets) + int'(slow_acks), 40, 2, 1));
  miss   = make_load(sector);
  push(2, miss);
  wait_accepted(miss, 20000);
  gpu_cycles(30);
  if (slow_acks) begin
    knobs.comp_delay_min = 40;
    knobs.comp_delay_max = 120;
  end
  knobs.snoop_per_mille = 120;
  u_power.power_down(40000, done);
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
  knobs.comp_delay_min = 2;
  knobs.comp_delay_max = 12;
  if (!done) begin
    return;
  end
  if (!miss.done) begin
    fail("the load miss outstanding at power-down was not answered before pm_off_ack");
  end
  check_nothing_outstanding("pm_off_ack rose");
  if (!model.all_in_fabric(message)) begin
    fail({"pm_off_ack rose before the drain finished: ", message});
  end

  // Off: snoops answer no copy, the agent writes, clients wait
  knobs.agent_per_mille = 80;
  random_traffic(20);
  fabric_cycles(300);
  if (with_resets) begin
    gpu_reset_pulse(12);
    fabric_cycles(100);
    fabric_reset_pulse(10);
    fabric_cycles(200);
    if (pm_off_ack !== 1'b1) begin
      fail("pm_off_ack dropped after a reset taken while the slices are off");
    end
  end
  knobs.agent_per_mille = 0;
  wait_snoops(4000);
  u_power.power_up(40000, done);
  knobs.snoop_per_mille = 20;
endtask

task automatic test_power();
  knobs.agent_per_mille = 10;
  knobs.snoop_per_mille = 20;
  random_traffic(200);
  gpu_cycles(400);
  power_cycle(1'b1, 1'b0);
  sweep_loads(0);
  random_traffic(150);
  gpu_cycles(500);
  power_cycle(1'b0, 1'b1);
  case_cfg_wt_while_off();
  case_power_down_reads();
  case_power_down_last_busy();
  case_reset_while_off();
  case_ack_fabric_reset_off();
  case_ack_fabric_reset_power_up();
  case_power_down_buffers(70);
  case_power_down_last_answer(4);
  case_gpu_reset_drain_wait();
  knobs.snoop_per_mille = 20;
  random_traffic(150);
  sweep_loads(1);
  settle();
endtask

// ===========================================================================
// Write-through switch and concurrent releases
// ===========================================================================

task automatic test_modes();
  string message;
  write_through_percent = 10;
  knobs.agent_per_mille = 10;
  knobs.snoop_per_mille = 10;

  // Switches in mid-traffic
  phase("config_switches");
  for (int round = 0; round < 4; round++) begin
    random_traffic(150);
    gpu_cycles(random.range(100, 300));
    send_config(round % 2 == 0);
    gpu_cycles(random.range(100, 300));
  end
  wait_clients(40000);

  // A switch alone drains every slice
  phase("switch_drains");
  send_config(1'b0);
  release_percent = 0;
  random_traffic(120);
  wait_clients(40000);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  gpu_cycles(200);
  send_config(1'b1);
  wait_quiet_fabric(1500, 40000);
  if (!model.all_in_fabric(message)) begin
    fail({"switch to write-through did not drain: ", message});
  end
  send_config(1'b0);
  default_traffic();

  // All four clients release together
  phase("concurrent_releases");
  for (int round = 0; round < 4; round++) begin
    release_percent = 0;
    load_percent    = 20;
    store_percent   = 80;
    random_traffic(30);
    if (round % 2 == 1) begin
      wait_clients(20000);
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      push(c, make_release());
    end
    default_traffic();
  end
  wait_clients(40000);
  case_release_before_ack();
  case_release_each_entry();
  case_stray_comps();
  case_release_entry_flags(14);
  // Every other entry of the table for one client each
  for (int e = 0; e < 32; e++) begin
    if (e != 14) begin
      case_release_entry_flags(e, e % NUM_CLIENTS, e % NUM_CLIENTS);
    end
  end
  case_second_release();
  case_marker_before_start();
  case_wt_store_dirty();
  case_release_error_owner();
  phase("store_during_release_charged");
  for (int s = 0; s < NUM_SLICES; s++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      case_store_during_release_charged(s, c);
    end
  end
  settle();
endtask

// ===========================================================================
// Full tables and exhausted credits
// ===========================================================================

task automatic test_limits();
  sector_t sector;
  Request  request;
  int      tag;

  case_merge_every_entry(NUM_SLICES * 32);
  case_set_full_of_misses();
  case_poison_before_release();
  case_write_data_follows();
  case_snoop_answers_wait();
  case_responses_held();
  case_held_responses_snoops();
  case_held_responses_release();
  for (int s = 0; s < NUM_SLICES; s++) begin
    case_held_client_traffic(s);
  end
  case_held_all_clients();
  case_deferred_loads_flood(NUM_SLICES - 1);
  for (int s = 0; s < NUM_SLICES; s++) begin
    case_held_client_store(s);
  end
  case_deferred_same_miss(0);
  case_drain_beside_deferred(0);
  case_held_fill_error(0, 1'b1);
  case_held_fill_error(0, 1'b0);
  case_buffer_neighbours(3, 64, 32);

  // Full write-combining buffer in one slice
  phase("full_buffer");
  knobs.comp_delay_min     = 150;
  knobs.comp_delay_max     = 250;
  knobs.credits[TXREQ]     = 3;
  for (int i = 0; i < 120; i++) begin
    tag    = owned_tag(0, 0, (i / 4 * 5) % NUM_SETS, 5000 + i / 4);
    sector = sector_of(make_addr(tag, (i / 4 * 5) % NUM_SETS, 0, i % 4));
    push(0, make_store(0, sector, pick_mask(32'h7FFF_FFFE), 1'b1));
    if (i % 9 == 4) begin
      push(1, make_load(sector));
    end
  end
  push(0, make_release());
  wait_clients(60000);
  knobs.comp_delay_min = 2;
  knobs.comp_delay_max = 12;
  knobs.credits[TXREQ] = MAX_CREDITS;

  // Full outstanding-write table: no acknowledge for a while
  phase("full_write_table");
  knobs.comp_hold       = 1;
  knobs.snoop_per_mille = 80;
  write_through_percent = 80;
  load_percent          = 20;
  store_percent         = 78;
  release_percent       = 2;
  random_traffic(60);
  gpu_cycles(2500);

  // Exhausted credits on the request and data channels
  phase("no_credits");
  knobs.credits[TXREQ] = 0;
  knobs.credits[TXDAT] = 0;
  knobs.comp_hold      = 0;
  gpu_cycles(1200);
  knobs.credits[TXREQ] = MAX_CREDITS;
  knobs.credits[TXDAT] = MAX_CREDITS;
  wait_clients(40000);

  // Write data long after its request
  phase("slow_data_credits");
  knobs.credits[TXDAT]          = 1;
  knobs.credit_delay_min[TXDAT] = 20;
  knobs.credit_delay_max[TXDAT] = 40;
  random_traffic(120);
  wait_clients(60000);
  knobs.credits[TXDAT]          = MAX_CREDITS;
  knobs.credit_delay_min[TXDAT] = 1;
  knobs.credit_delay_max[TXDAT] = 3;

  // Snoops meeting the acknowledge of their line
  phase("snoop_on_comp");
  knobs.snoop_on_comp_percent = 70;
  knobs.comp_delay_min        = 1;
  knobs.comp_delay_max        = 3;
  random_traffic(200);
  wait_clients(40000);
  knobs.snoop_on_comp_percent = 0;
  default_traffic();
  settle();
endtask

// ===========================================================================
// Ordering cases on one sector
// ===========================================================================

task automatic test_ordering();
  line_t     line;
  sector_t   sector;
  bit [31:0] mask;
  int        tag;
  int        other;
  Request    request;

  // Fabric write and invalidating snoop, then loads see the new data
  phase("snoop_then_loads");
  for (int i = 0; i < 12 && i < agent_lines.size(); i++) begin
    line = agent_lines[i];
    for (int s = 0; s < 4; s++) begin
      push(i % NUM_CLIENTS, make_load(sector_in_line(line, s)));
    end
  end
  wait_clients(20000);
  for (int i = 0; i < 12 && i < agent_lines.size(); i++) begin
    u_fabric.agent_write_line(agent_lines[i], 1'b1);
  end
  wait_snoops(4000);
  for (int i = 0; i < 12 && i < agent_lines.size(); i++) begin
    line = agent_lines[i];
    for (int s = 0; s < 4; s++) begin
      push((i + 1) % NUM_CLIENTS, make_load(sector_in_line(line, s)));
    end
  end
  wait_clients(20000);

  // Partial write-back stores beside agent bytes, before and after the snoop
  phase("partial_beside_snoop");
  for (int i = 0; i < agent_lines.size() && i < 24; i++) begin
    line = agent_lines[i];
    if (line_kind(line) != KIND_MIX_AGENT) begin
      continue;
    end
    for (int s = 0; s < 4; s++) begin
      sector = sector_in_line(line, s);
      push(0, make_load(sector));
    end
    wait_clients(20000);
    u_fabric.agent_write_line(line, i % 2 == 0);
    for (int s = 0; s < 4; s++) begin
      sector = sector_in_line(line, s);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        mask = owned_mask(sector, c);
        if (mask != 0) begin
          push(c, make_store(c, sector, mask, 1'b0));
          push(c, make_release());
        end
      end
    end
    wait_clients(20000);
    if (i % 2 == 1) begin
      send_snoop(line, 1'b1, 1'b1, $realtime);
    end
    wait_snoops(4000);
    for (int s = 0; s < 4; s++) begin
      push(3, make_load(sector_in_line(line, s)));
    end
  end
  wait_clients(20000);

  // Partial stores just ahead of and behind a drain read of a dirty sector
  phase("partial_around_drain");
  for (int round = 0; round < 16; round++) begin
    int c;
    c      = round % NUM_CLIENTS;
    other  = (c + 1) % NUM_CLIENTS;
    tag    = owned_tag(c, round % NUM_SLICES, 33, 6000 + round * 8);
    sector = sector_of(make_addr(tag, 33, round % NUM_SLICES, round % 4));
    push(c, make_store(c, sector, '1, 1'b0));
    push(c, make_store(c, sector, 32'h0000_FF00 << (round % 8), round >= 8));
    if (round % 2 == 0) begin
      push(c, make_release());
    end else begin
      push(other, make_release());
    end
    push(c, make_store(c, sector, 32'h00F0_000F << (round % 4), 1'b0));
    push(c, make_load(sector));
    push(c, make_store(c, sector, 32'h8000_0001, round % 3 == 0));
    push(other, make_load(sector));
    push(c, make_load(sector));
    push(c, make_release());
  end
  wait_clients(20000);

  // Partial stores from every client on shared sectors, loads straight after
  phase("shared_partials");
  for (int round = 0; round < 24; round++) begin
    tag    = kind_tag(KIND_MIX_CLIENTS, round % NUM_SLICES, 34, 7000 + round * 8);
    sector = sector_of(make_addr(tag, 34, round % NUM_SLICES, round % 4));
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      mask = owned_mask(sector, c);
      push(c, make_store(c, sector, mask & (round % 2 == 0 ? 32'h5555_5555 : 32'hFFFF_FFFF), (round + c) % 3 == 0));
      push(c, make_load(sector));
      push(c, make_store(c, sector, mask & 32'hF0F0_F0F0, (round + c) % 2 == 0));
      push(c, make_load(sector));
    end
    if (round % 6 == 5) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        push(c, make_release());
      end
    end
  end
  wait_clients(20000);

  case_snoop_new_data();
  case_partial_beside_agent();
  case_partial_before_drain();
  case_partial_miss_release();
  case_store_closed_entry();
  case_same_sector_writes();
  case_read_behind_write();
  case_victim_then_fill();
  case_store_pending_fill();
  case_load_parks_last_entry();
  case_parked_load_failed_write(0);
  case_parked_load_failed_write(NUM_SLICES - 1);
  case_miss_behind_buffered_store();
  case_snoop_inv_clean();
  case_bank_contention();
  case_store_allocates_dirty_set();

  // Replays beside another client's store
  replay_rounds();

  // A second line of a set, and owners beside the walker
  set_owner_rounds();

  // Stores behind their own client's loads while another client holds
  held_own_store_rounds();
  settle();

  // Partial-heavy mix
  phase("partial_mix");
  full_percent          = 10;
  write_through_percent = 50;
  knobs.agent_per_mille = 20;
  knobs.snoop_per_mille = 20;
  random_traffic(300);
  settle();
endtask

// ===========================================================================
// Constrained-random mix
// ===========================================================================

task automatic test_random();
  case (seed % 4)
    1: begin
      knobs.agent_per_mille = 10;
      knobs.snoop_per_mille = 10;
    end
    2: begin
      write_through_percent = 70;
      knobs.agent_per_mille = 25;
      knobs.snoop_per_mille = 25;
      set_pool(40, 8, 2);
    end
    3: begin
      full_percent                = 10;
      knobs.agent_per_mille       = 30;
      knobs.snoop_per_mille       = 40;
      knobs.snoop_on_comp_percent = 20;
      knobs.read_error_per_mille  = 8;
      knobs.write_error_per_mille = 4;
    end
    default: begin
      knobs.read_delay_min = 20;
      knobs.read_delay_max = 80;
      knobs.comp_delay_min = 10;
      knobs.comp_delay_max = 60;
      knobs.credits[TXREQ] = 4;
      knobs.credits[TXDAT] = 2;
      knobs.credits[TXRSP] = 2;
      for (int ch = 0; ch < 3; ch++) begin
        knobs.credit_delay_min[ch] = 2;
        knobs.credit_delay_max[ch] = 12;
      end
      gap_percent = 50;
      gap_max     = 8;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        clients[c].rsp_ready_percent = 60;
      end
      set_pool(60, 5, 4);
    end
  endcase
  phase("random_mix");
  for (int round = 0; round < 4; round++) begin
    random_traffic(250);
    gpu_cycles(random.range(200, 500));
    if (seed % 4 == 2) begin
      send_config(round % 2 == 0);
    end
  end
  knobs.read_error_per_mille  = 0;
  knobs.write_error_per_mille = 0;
  settle();
endtask
