// =============================================================================
// l2_tb_cases_reset.svh : reads, releases and snoops at a domain reset
// =============================================================================

// ===========================================================================
// Reads behind writes that a fabric reset fails
// ===========================================================================

// Two dirty sectors of one line are evicted with their Comps held back, and
// loads of both then miss. The read of the first waits at the head of the
// slice's memory channel for its write, and the read of the second waits
// behind it. A buffered store then meets a load of another client, which
// parks on its entry while the entry's write waits for its Comp. A fabric
// reset fails all three writes, and the partner keeps none of their data,
// so each load returns its store or rsp_error.
task automatic case_fabric_reset_reads();
  string      name;
  sector_t    sectors[2];
  Request     stores[2];
  Request     loads[2];
  int         writes[2];
  int         reads[2];
  sector_t    buffered;
  Request     partial;
  Request     parked;
  bit [255:0] memory;
  int         buffered_writes;
  name = "fabric_reset_reads";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  knobs.commit_at_comp = 1'b1;

  // Evicted dirty sectors and their loads
  sectors[0] = owned_sector(1, 5, 57, 19000, 0);
  sectors[1] = sector_in_line(line_of_sector(sectors[0]), 1);
  for (int i = 0; i < 2; i++) begin
    writes[i] = count_writes(sectors[i]);
    held_comps[sectors[i]] = 1'b1;
    stores[i] = make_store(1, sectors[i], '1, 1'b0);
    push(1, stores[i]);
  end
  for (int t = 0; t < 8; t++) begin
    push(1, make_load(sector_of(make_addr(19100 + t, 57, 5, 2))));
  end
  for (int i = 0; i < 2; i++) begin
    wait_writes(sectors[i], writes[i] + 1, 6000, name);
  end
  wait_clients(6000);
  for (int i = 0; i < 2; i++) begin
    reads[i] = count_reads(sectors[i]);
    loads[i] = make_load(sectors[i]);
    push(1, loads[i]);
  end

  // Buffered store and the parked load
  buffered        = owned_sector(2, 3, 58, 19200, 1);
  buffered_writes = count_writes(buffered);
  memory          = model.read_fabric(buffered);
  held_comps[buffered] = 1'b1;
  partial = make_store(2, buffered, 32'h0FF0_0FF0, 1'b1);
  parked  = make_load(buffered);
  push(2, partial);
  wait_accepted(partial, 2000);
  push(0, parked);
  wait_writes(buffered, buffered_writes + 1, 4000, name);
  gpu_cycles(300);
  for (int i = 0; i < 2; i++) begin
    check_case(!loads[i].done && count_reads(sectors[i]) == reads[i], name,
               $sformatf("load of %h answered or read while the evicted write of its sector waits for its Comp", addr_of_sector(sectors[i])));
  end
  check_case(!parked.done, name, "parked load answered while the write of its buffer entry waits for its Comp");

  fabric_reset_pulse(10);
  held_comps.delete(sectors[0]);
  held_comps.delete(sectors[1]);
  held_comps.delete(buffered);
  for (int i = 0; i < 2; i++) begin
    wait_done(loads[i], 4000, name);
    check_case(loads[i].error || loads[i].rdata == stores[i].data, name,
               $sformatf("load of %h, %s at the fabric reset, returned data without the bytes of the evicted write that the reset failed, and without rsp_error",
                         addr_of_sector(sectors[i]), i == 0 ? "whose read waited for that write" : "whose read waited behind another read"));
  end
  wait_done(parked, 4000, name);
  check_case(parked.error || parked.rdata == merged(memory, partial), name,
             $sformatf("load of %h parked on a buffer entry returned data without the bytes of the entry's write, which the fabric reset failed, and without rsp_error",
                       addr_of_sector(buffered)));
  knobs.commit_at_comp = 1'b0;
endtask

// ===========================================================================
// Release taken as a fabric reset begins
// ===========================================================================

// A write-through store of client 3 leaves early through a load of client 0
// that parks on its buffer entry, and its Comp is held back. A release of
// client 3 is then taken, and the fabric reset follows 0 to 7 GPU cycles
// later, so that the release's markers reach the table at different points
// around the moment the reset is seen. The write was outstanding at the
// reset, so the release returns rsp_error in every round.
task automatic case_release_across_fabric_reset();
  string   name;
  sector_t sector;
  Request  store;
  Request  load;
  Request  release_request;
  int      writes;
  int      waited;
  name = "release_across_fabric_reset";
  phase(name);
  wait_clients(20000);
  for (int round = 0; round < 8; round++) begin
    sector = owned_sector(3, round, 46, 19500 + 16 * round, round % 4);
    writes = count_writes(sector);
    held_comps[sector] = 1'b1;
    store = make_store(3, sector, 32'h00FF_FF00, 1'b1);
    load  = make_load(sector);
    push(3, store);
    wait_accepted(store, 2000);
    push(0, load);
    wait_writes(sector, writes + 1, 4000, name);
    gpu_cycles(20);
    release_request = make_release();
    push(3, release_request);
    waited = 0;
    while (!release_request.accepted && waited < 2000) begin
      @(negedge clk_gpu);
      waited++;
    end
    check_case(release_request.accepted, name, "release not accepted");
    gpu_cycles(round);
    #(0.1);
    fabric_reset_now(10);
    held_comps.delete(sector);
    wait_done(release_request, 4000, name);
    wait_done(load, 4000, name);
    check_case(release_request.error, name,
               $sformatf("release taken %0d cycles before a fabric reset returned without rsp_error, though its store to %h was outstanding at the reset",
                         round, addr_of_sector(sector)));
    gpu_cycles(100);
  end
endtask

// ===========================================================================
// Snoop matched in the cycle of a GPU reset
// ===========================================================================

// The first fabric edge, at least lead cycles ahead, that comes a given time
// after a GPU edge
function automatic real fabric_edge_after_gpu(int lead, real phase_ns);
  real t;
  real phase;
  t = fabric_edge_ns + real'(lead) * fabric_edge_period_ns;
  for (int j = 0; j < 400; j++) begin
    phase = t - gpu_edge_ns;
    phase = phase - $floor(phase / gpu_edge_period_ns) * gpu_edge_period_ns;
    if (phase >= phase_ns && phase < phase_ns + 0.05) begin
      return t;
    end
    t = t + fabric_edge_period_ns;
  end
  return -1.0;
endfunction

// Full write-through stores of client 2 to fresh lines of slice 6 and a
// release, with no request credit at the fabric. The first writes use the
// credits that the link holds, the next wait in the link, and one more is
// taken into the table while it waits to be handed to the link.
task automatic back_up_link(int count, int tag, output sector_t sectors[$], output Request stores[$]);
  int waited;
  waited = 0;
  while (u_fabric.credits_held[TXREQ] < MAX_CREDITS && waited < 4000) begin
    @(posedge clk_fabric);
    waited++;
  end
  knobs.credits[TXREQ] = 0;
  sectors.delete();
  stores.delete();
  for (int i = 0; i < count; i++) begin
    sectors.push_back(owned_sector(2, 6, i, tag, 0));
    stores.push_back(make_store(2, sectors[i], '1, 1'b1));
    push(2, stores[i]);
  end
  push(2, make_release());
  wait_accepted(stores[count - 1], 4000);
  gpu_cycles(200);
endtask

// A snoop of the write that waits in the link register is sent at a fixed
// phase of the GPU clock, and a GPU reset begins in the middle of a GPU
// cycle, a whole number of cycles before or after it. The write and its
// table entry survive the reset, and the write reaches the fabric exactly
// once when request credits return. Odd rounds return them while the reset
// is held, so that the write may leave during it. The write behind it, still
// in the slice or a hold stage, is dropped. A snoop that reaches the design
// while the reset is held waits in the link until the reset ends. Rounds
// whose answer leaves before the reset ends therefore had the snoop taken
// before the reset, and must answer write in flight. The first of them, one
// cycle later than a round whose snoop waited, had the snoop taken in the
// last cycle before the reset, and so matched in the reset's own cycle.
task automatic case_gpu_reset_snoop_match(int first_cycle, int rounds);
  string   name;
  sector_t sectors[$];
  Request  stores[$];
  Snoop    probes[$];
  Snoop    snoop;
  int      target;
  int      writes;
  int      behind;
  real     send_ns;
  real     offset;
  real     fraction;
  real     released;
  int      answers[$];
  bit      early[$];
  int      sent[$];
  int      during;
  int      boundary;
  int      unwaited;
  string   first_unwaited;
  name = "gpu_reset_snoop_match";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  wait_fabric_idle(4000);

  // The write that waits to be handed to the link is the last one that a
  // snoop finds in the table
  back_up_link(44, 24000, sectors, stores);
  check_case(u_fabric.credits_held[TXREQ] == 0, name, "the link kept request credits");
  foreach (sectors[i]) begin
    probes.push_back(queue_snoop(line_of_sector(sectors[i]), 1'b0, 1'b0, $realtime));
  end
  wait_snoops(4000);
  target = -1;
  foreach (probes[i]) begin
    if (probes[i].resp == 1) begin
      target = i;
    end
  end
  knobs.credits[TXREQ] = MAX_CREDITS;
  wait_clients(8000);
  wait_fabric_idle(4000);
  if (target < 0 || target == sectors.size() - 1) begin
    fail($sformatf("%s: %0d of %0d stores stood in the table, so no write waited to be handed to the link",
                   name, target + 1, sectors.size()));
    return;
  end
  note($sformatf("%s: write %0d of %0d waits to be handed to the link", name, target, sectors.size()));
  unwaited = 0;
  during   = 0;

  for (int round = 0; round < rounds; round++) begin
    back_up_link(target + 3, 24100 + 64 * round, sectors, stores);
    writes  = count_writes(sectors[target]);
    behind  = count_writes(sectors[target + 1]);
    send_ns = fabric_edge_after_gpu(20, 0.25);
    offset  = 1.5 * gpu_edge_period_ns - 0.25 + real'(first_cycle + round) * gpu_edge_period_ns;

    // Kept clear of fabric edges, so that the reset and an edge never race
    fraction = offset - $floor(offset / fabric_edge_period_ns) * fabric_edge_period_ns;
    if (fraction < 0.05) begin
      offset = offset + 0.06;
    end else if (fraction > fabric_edge_period_ns - 0.05) begin
      offset = offset - 0.06;
    end
    snoop = queue_snoop(line_of_sector(sectors[target]), 1'b0, 1'b0, send_ns - 0.05);
    #(send_ns + offset - $realtime);
    check_case(count_writes(sectors[target]) == writes && u_fabric.credits_held[TXREQ] == 0, name,
               $sformatf("round %0d: the write to %h left before the GPU reset, so none waited in the link register",
                         round, addr_of_sector(sectors[target])));
    rst_gpu_n = 1'b0;
    gpu_resets++;
    epoch++;
    if (round % 2 == 1) begin
      gpu_cycles(10);
      knobs.credits[TXREQ] = MAX_CREDITS;
      gpu_cycles(30);
    end else begin
      gpu_cycles(40);
    end
    #(0.5 * gpu_edge_period_ns);
    if (count_writes(sectors[target]) > writes) begin
      during++;
    end
    rst_gpu_n = 1'b1;
    released = $realtime;
    knobs.credits[TXREQ] = MAX_CREDITS;
    wait_snoops(4000);
    wait_fabric_idle(4000);
    gpu_cycles(150);
    check_case(send_ns > 0.0 && snoop.t_sent > send_ns - 0.002 && snoop.t_sent < send_ns + 0.002, name,
               $sformatf("round %0d: snoop sent at %0.3f ns instead of %0.3f ns", round, snoop.t_sent, send_ns));

    // The surviving write carries its own store, and the one behind it is lost
    sent.push_back(count_writes(sectors[target]) - writes);
    check_case(sent[round] == 1, name,
               $sformatf("round %0d: the write to %h that waited in the link register at the GPU reset reached the fabric %0d times",
                         round, addr_of_sector(sectors[target]), sent[round]));
    check_case(sent[round] != 1 || model.read_fabric(sectors[target]) == stores[target].data, name,
               $sformatf("round %0d: the write to %h that survived the GPU reset did not carry its store's data",
                         round, addr_of_sector(sectors[target])));
    check_case(count_writes(sectors[target + 1]) == behind, name,
               $sformatf("round %0d: the write to %h, behind the link register, reached the fabric though the GPU reset caught it before the table",
                         round, addr_of_sector(sectors[target + 1])));
    answers.push_back(snoop.resp);
    early.push_back(snoop.t_answer < released);
    note($sformatf("%s: reset %0.3f ns after the snoop, answer %0d %0.3f ns after the snoop, %s the reset ended", name, offset,
                   snoop.resp, snoop.t_answer - snoop.t_sent, snoop.t_answer < released ? "before" : "after"));

    // The design samples the flit one fabric cycle after it is sent
    if (offset < fabric_edge_period_ns && snoop.t_answer < released) begin
      if (unwaited == 0) begin
        first_unwaited = $sformatf("The first reached the link %0.3f ns after rst_gpu_n fell and was answered %0.3f ns after it was sent.",
                                   fabric_edge_period_ns - offset, snoop.t_answer - snoop.t_sent);
      end
      unwaited++;
    end
  end
  check_case(unwaited == 0, name,
             $sformatf("%0d snoops that reached the design during a GPU reset were answered before it ended, though they wait in the link until then. %s",
                       unwaited, first_unwaited));

  // The rounds split where the snoop is first taken before the reset
  boundary = -1;
  foreach (early[i]) begin
    if (early[i] && boundary < 0) begin
      boundary = i;
    end
    if (!early[i] && boundary >= 0) begin
      fail($sformatf("%s: the snoop of round %0d was answered after the reset, though an earlier reset let it in", name, i));
    end
  end
  check_case(answers[rounds - 1] == 1, name, "no round found the write in the table, so the case tested nothing");
  if (boundary <= 0) begin
    fail($sformatf("%s: no round split snoops that waited for the end of the reset from snoops taken before it, so the cycle of the match is not known",
                   name));
    return;
  end
  $display("%s: snoop first taken before the reset in round %0d of %0d, write sent during the reset in %0d rounds",
           name, boundary, rounds, during);
  for (int i = boundary + 1; i < rounds; i++) begin
    check_case(answers[i] == 1, name,
               $sformatf("round %0d: snoop taken before the GPU reset answered no copy, though the write waiting in the link register survives the reset",
                         i));
  end
  check_case(answers[boundary] == 1 && sent[boundary] == 1, name,
             $sformatf("snoop taken in the last cycle before a GPU reset answered %0d, and the write waiting in the link register reached the fabric %0d times, where the snoop answers write in flight and the write survives the reset and is sent once (round %0d)",
                       answers[boundary], sent[boundary], boundary));
endtask

// ===========================================================================
// GPU reset across one clock edge
// ===========================================================================

// Every client streams loads and full stores to lines of its own on every
// slice, one request per cycle with rsp_ready held high, so that responses
// leave the slices in most cycles. In each round rst_gpu_n is pulled low
// across exactly one rising edge of clk_gpu, a different number of cycles
// into the stream and at a different point of the cycle. The requests
// accepted before the pulse are lost, and the client driver fails any
// response that reaches a port after it. Fresh accesses wait at every port
// as the pulse ends, and they and the rest of the stream must be accepted
// once the ports reopen and be served.
task automatic case_gpu_reset_one_edge(int rounds);
  string  name;
  real    before_fraction[4] = '{0.10, 0.35, 0.60, 0.85};
  real    after_fraction[4]  = '{0.80, 0.55, 0.30, 0.10};
  int     tags[NUM_CLIENTS][NUM_SLICES];
  int     ready_percent[NUM_CLIENTS];
  longint accepted[NUM_CLIENTS];
  Request stream[NUM_CLIENTS][$];
  Request request;
  int     set;
  int     slice;
  int     index;
  int     delay;
  int     waited;
  int     open;
  int     lost;
  int     lost_total;
  int     slowest;
  int     edges;
  bit     stored;
  bit     answered;
  real    fall_ns;
  real    rise_ns;
  name = "gpu_reset_one_edge";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    ready_percent[c] = clients[c].rsp_ready_percent;
    clients[c].rsp_ready_percent = 100;
  end
  lost_total = 0;
  slowest    = 0;

  for (int round = 0; round < rounds; round++) begin
    set = 36 + round % 8;

    // Lines of every client on every slice
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        tags[c][s] = owned_tag(c, s, set, 27000 + 64 * round);
        for (int x = 0; x < 4; x++) begin
          push(c, make_store(c, sector_of(make_addr(tags[c][s], set, s, x)), '1, 1'b0));
        end
      end
    end
    wait_clients(4000);

    // Stream of hits, two loads to a store
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      stream[c].delete();
      for (int n = 0; n < 96; n++) begin
        slice = (n + 2 * c) % NUM_SLICES;
        index = (n / NUM_SLICES + c) % 4;
        if (n % 3 == 2) begin
          request = make_store(c, sector_of(make_addr(tags[c][slice], set, slice, index)), '1, 1'b0);
        end else begin
          request = make_load(sector_of(make_addr(tags[c][slice], set, slice, index)));
        end
        stream[c].push_back(request);
        push(c, request);
      end
    end
    wait_accepted(stream[0][0], 200);
    delay = 16 + 5 * round;
    gpu_cycles(delay);


    // Edges that see the pin low, counted apart from the pulse
    fork
      gpu_reset_one_edge(before_fraction[round % 4] * gpu_period_ns, after_fraction[round % 4] * gpu_period_ns);
      begin
        edges = 0;
        @(negedge rst_gpu_n);
        fall_ns = $realtime;
        while (!rst_gpu_n) begin
          @(posedge clk_gpu or posedge rst_gpu_n);
          edges += !rst_gpu_n;
        end
        rise_ns = $realtime;
      end
    join
    check_case(edges == 1, name,
               $sformatf("round %0d: pulse from %0.3f ns to %0.3f ns spanned %0d rising edges of clk_gpu", round, fall_ns, rise_ns, edges));
    queue_first_accesses(27600 + 16 * round);

    // Every port reopens and takes a request
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      accepted[c] = clients[c].accepted;
    end
    open   = 0;
    waited = 0;
    while (open < NUM_CLIENTS && waited < 400) begin
      @(posedge clk_gpu);
      waited++;
      open = 0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        open += clients[c].accepted > accepted[c];
      end
    end
    check_case(open == NUM_CLIENTS, name,
               $sformatf("round %0d: %0d of %0d ports took no request within %0d cycles of the pulse's end",
                         round, NUM_CLIENTS - open, NUM_CLIENTS, waited));
    slowest = waited > slowest ? waited : slowest;
    wait_clients(8000);

    // Loads and stores in flight at the pulse, and responses on their way
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      lost     = 0;
      stored   = 1'b0;
      answered = 1'b0;
      foreach (stream[c][i]) begin
        if (stream[c][i].accepted && stream[c][i].t_accept < fall_ns) begin
          if (stream[c][i].op == OP_LOAD && !stream[c][i].done) begin
            lost++;
          end
          if (stream[c][i].op == OP_STORE && stream[c][i].t_accept > fall_ns - 6.0 * gpu_period_ns) begin
            stored = 1'b1;
          end
          if (stream[c][i].op == OP_LOAD && stream[c][i].done && stream[c][i].t_response > fall_ns - 3.0 * gpu_period_ns) begin
            answered = 1'b1;
          end
        end else if (stream[c][i].op == OP_LOAD) begin
          check_case(stream[c][i].done, name,
                     $sformatf("round %0d: client %0d load of %h offered after the pulse was not answered",
                               round, c, stream[c][i].addr));
        end
      end
      check_case(lost > 0 && stored && answered, name,
                 $sformatf("round %0d: client %0d had %0d loads outstanding, %s store in its last 6 cycles and %s response in its last 3 cycles at the pulse, so the pulse missed the traffic",
                           round, c, lost, stored ? "a" : "no", answered ? "a" : "no"));
      lost_total += lost;
    end
  end

  for (int c = 0; c < NUM_CLIENTS; c++) begin
    clients[c].rsp_ready_percent = ready_percent[c];
  end
  $display("%s: %0d rounds, %0d loads lost at the pulses, every port took a request within %0d cycles of a pulse's end",
           name, rounds, lost_total, slowest);
endtask

// ===========================================================================
// Fabric reset pin pulse between two clk_fabric edges
// ===========================================================================

// rst_fabric_n low from before_ns ahead of a clk_gpu edge to after_ns past
// it, at least 25 ps clear of the clk_fabric edges on both sides, so that
// no fabric edge and exactly one GPU edge see the pin low
task automatic fabric_pin_pulse(real before_ns, real after_ns, output real fall_ns, output real rise_ns);
  real fabric_ns;
  real gpu_ns;
  fall_ns = -1.0;
  rise_ns = -1.0;
  for (int tries = 0; tries < 64 && fall_ns < 0.0; tries++) begin
    @(posedge clk_fabric);
    fabric_ns = $realtime;
    gpu_ns    = gpu_edge_ns;
    while (gpu_ns < fabric_ns + 0.025 + before_ns) begin
      gpu_ns = gpu_ns + gpu_edge_period_ns;
    end
    if (gpu_ns + after_ns < fabric_ns + fabric_edge_period_ns - 0.025) begin
      fall_ns = gpu_ns - before_ns;
      rise_ns = gpu_ns + after_ns;
    end
  end
  if (fall_ns < 0.0) begin
    fail($sformatf("no clk_gpu edge fits a %0.3f ns pulse between two clk_fabric edges", before_ns + after_ns));
    return;
  end
  #(fall_ns - $realtime);
  rst_fabric_n = 1'b0;
  #(rise_ns - $realtime);
  rst_fabric_n = 1'b1;
endtask

// All four clients load, store and release while Comps and read data come
// back 1 to 120 fabric cycles late. In each round rst_fabric_n is pulsed
// between two fabric edges, across one GPU edge, with writes, reads, loads
// and releases outstanding. The fabric domain never sees the pulse, so it
// resets nothing: no txnid is reused early, no credit passes a buffer, no
// snoop is dropped and no waiting load or release returns rsp_error.
task automatic case_fabric_reset_glitch(int rounds);
  string  name;
  real    leads[4]  = '{0.15, 0.30, 0.05, 0.22};
  real    trails[4] = '{0.25, 0.08, 0.38, 0.20};
  int     delays[4];
  Request issued[$];
  Request request;
  real    fall_ns;
  real    rise_ns;
  int     gpu_edges;
  int     fabric_edges;
  int     loads;
  int     releases;
  int     release_rounds;
  int     failed;
  int     waited;
  bit     busy;
  name = "fabric_reset_glitch";
  phase(name);

  // The first release after a fabric reset may carry its error
  quiet_cache(name);
  delays = '{knobs.read_delay_min, knobs.read_delay_max, knobs.comp_delay_min, knobs.comp_delay_max};
  knobs.read_delay_min  = 1;
  knobs.read_delay_max  = 120;
  knobs.comp_delay_min  = 1;
  knobs.comp_delay_max  = 120;
  knobs.agent_per_mille = 10;
  knobs.snoop_per_mille = 20;
  for (int ch = 0; ch < 3; ch++) begin
    knobs.credits[ch] = MAX_CREDITS;
  end
  load_percent    = 42;
  store_percent   = 48;
  release_percent = 9;
  release_rounds  = 0;

  for (int round = 0; round < rounds; round++) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int i = 0; i < 48; i++) begin
        request = random_request(c);
        push(c, request);
        issued.push_back(request);
      end
    end
    gpu_cycles(random.range(100, 200));

    // Traffic in flight at the pulse
    waited = 0;
    do begin
      loads    = 0;
      releases = 0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        foreach (clients[c].outstanding[i]) begin
          loads    += clients[c].outstanding[i].op == OP_LOAD;
          releases += clients[c].outstanding[i].op == OP_RELEASE;
        end
      end
      busy = outstanding_writes > 0 && outstanding_reads > 0 && loads > 0;
      if (!busy) begin
        @(posedge clk_gpu);
        waited++;
      end
    end while (!busy && waited < 400);
    check_case(outstanding_writes > 0 && outstanding_reads > 0 && loads > 0, name,
               $sformatf("round %0d: %0d writes, %0d reads and %0d loads outstanding at the pulse, so it missed the traffic",
                         round, outstanding_writes, outstanding_reads, loads));
    release_rounds += releases > 0;
    note($sformatf("%s: round %0d pulse with %0d writes, %0d reads, %0d loads and %0d releases outstanding",
                   name, round, outstanding_writes, outstanding_reads, loads, releases));

    fork
      fabric_pin_pulse(leads[round % 4], trails[round % 4], fall_ns, rise_ns);
      begin
        gpu_edges    = 0;
        fabric_edges = 0;
        @(negedge rst_fabric_n);
        fork
          while (!rst_fabric_n) begin
            @(posedge clk_gpu or posedge rst_fabric_n);
            gpu_edges += !rst_fabric_n;
          end
          while (!rst_fabric_n) begin
            @(posedge clk_fabric or posedge rst_fabric_n);
            fabric_edges += !rst_fabric_n;
          end
        join
      end
    join
    check_case(gpu_edges == 1 && fabric_edges == 0, name,
               $sformatf("round %0d: pulse from %0.3f ns to %0.3f ns spanned %0d clk_gpu and %0d clk_fabric rising edges",
                         round, fall_ns, rise_ns, gpu_edges, fabric_edges));
    gpu_cycles(random.range(40, 120));
  end
  check_case(release_rounds > 0, name, "no release was outstanding at any pulse");

  wait_clients(20000);
  wait_snoops(4000);
  failed = 0;
  foreach (issued[i]) begin
    if (issued[i].accepted && issued[i].done && issued[i].error && issued[i].op != OP_RESERVED) begin
      if (failed < 4) begin
        fail($sformatf("%s: %s of %h accepted at %0.3f ns returned rsp_error, though no reset was taken",
                       name, issued[i].op == OP_LOAD ? "load" : "release", issued[i].addr, issued[i].t_accept));
      end
      failed++;
    end
  end
  check_case(failed == 0, name, $sformatf("%0d loads and releases returned rsp_error across the pulses", failed));
  knobs.read_delay_min = delays[0];
  knobs.read_delay_max = delays[1];
  knobs.comp_delay_min = delays[2];
  knobs.comp_delay_max = delays[3];
  default_traffic();
endtask

// ===========================================================================
// Loads accepted after a fabric reset
// ===========================================================================

// 24 load misses wait for fill data that comes 30 to 150 fabric cycles
// late, and a fabric reset of 4 to 20 cycles, taken while some of their
// reads are still queued, fails them. Once every port is closed, 40 more
// load misses are offered, to be taken as the ports reopen after the reset.
// They send their reads after the reset and return their data without
// rsp_error.
task automatic case_loads_after_fabric_reset();
  string  name;
  int     lengths[3] = '{4, 9, 20};
  int     delays[2];
  Request early[$];
  Request late[$];
  Request request;
  real    rise_ns;
  int     checked;
  int     failed;
  int     tag;
  int     waited;
  bit     closed;
  name = "loads_after_fabric_reset";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  delays = '{knobs.read_delay_min, knobs.read_delay_max};
  knobs.read_delay_min = 30;
  knobs.read_delay_max = 150;

  for (int round = 0; round < 3; round++) begin
    early.delete();
    late.delete();
    tag = 33000 + 200 * round;
    for (int i = 0; i < 24; i++) begin
      request = make_load(sector_of(make_addr(tag + i, (7 * i + round) % NUM_SETS, i % NUM_SLICES, i % 4)));
      early.push_back(request);
      push(i % NUM_CLIENTS, request);
    end
    foreach (early[i]) begin
      wait_accepted(early[i], 2000);
    end
    gpu_cycles(random.range(1, 8));

    fork
      fabric_reset_pulse(lengths[round]);
      begin
        @(negedge rst_fabric_n);
        waited = 0;
        closed = 1'b0;
        while (!closed && waited < 60) begin
          @(posedge clk_gpu);
          waited++;
          closed = 1'b1;
          for (int c = 0; c < NUM_CLIENTS; c++) begin
            closed &= req_ready[c] === 1'b0;
          end
        end
        check_case(closed, name, $sformatf("round %0d: the ports stayed ready for 60 GPU cycles after rst_fabric_n fell", round));
        for (int i = 0; i < 40; i++) begin
          request = make_load(sector_of(make_addr(tag + 100 + i, (5 * i + round) % NUM_SETS, (i + 3) % NUM_SLICES, (i + 1) % 4)));
          late.push_back(request);
          push(i % NUM_CLIENTS, request);
        end
      end
    join
    rise_ns = fabric_reset_end_ns;
    wait_clients(8000);

    checked = 0;
    failed  = 0;
    foreach (late[i]) begin
      check_case(!late[i].accepted || late[i].t_accept > rise_ns, name,
                 $sformatf("round %0d: load of %h accepted at %0.3f ns, after the ports closed and before the fabric reset ended at %0.3f ns",
                           round, late[i].addr, late[i].t_accept, rise_ns));
      if (late[i].accepted) begin
        checked++;
        if (late[i].error) begin
          if (failed < 3) begin
            fail($sformatf("%s: round %0d: load of %h accepted %0.3f ns after a %0d-cycle fabric reset ended returned rsp_error",
                           name, round, late[i].addr, late[i].t_accept - rise_ns, lengths[round]));
          end
          failed++;
        end
      end
    end
    check_case(failed == 0, name,
               $sformatf("round %0d: %0d of the %0d loads accepted after the fabric reset ended returned rsp_error",
                         round, failed, checked));
  end
  knobs.read_delay_min = delays[0];
  knobs.read_delay_max = delays[1];
endtask

// ===========================================================================
// pm_off_ack through a fabric reset
// ===========================================================================

// Time at which pm_off_ack falls, and the first clk_gpu edge before it at
// which a port is ready
task automatic watch_ack_fall(int limit_cycles, output real fall_ns, output real open_ns);
  int waited;
  fall_ns = -1.0;
  open_ns = -1.0;
  waited  = 0;
  while (pm_off_ack === 1'b1 && waited < limit_cycles) begin
    @(posedge clk_gpu or negedge pm_off_ack);
    if (pm_off_ack === 1'b1) begin
      waited++;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (open_ns < 0.0 && req_ready[c] === 1'b1) begin
          open_ns = $realtime;
        end
      end
    end
  end
  if (pm_off_ack !== 1'b1) begin
    fall_ns = $realtime;
  end
endtask

task automatic drive_off_request(bit value);
  @(posedge clk_fabric);
  u_power.pm_off_req <= value;
  if (!value) begin
    power_up_ns = $realtime;
  end
endtask

// A request at every port while the slices are off: a load of client 0 and
// full write-back stores of the others
function automatic void queue_off_requests(int tag, output Request requests[NUM_CLIENTS]);
  requests[0] = make_load(owned_sector(0, 1, 50, tag, 0));
  for (int c = 1; c < NUM_CLIENTS; c++) begin
    requests[c] = make_store(c, owned_sector(c, 2 * c, 50, tag, c), '1, 1'b0);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    push(c, requests[c]);
  end
endfunction

// Case A: the slices are off, and a fabric reset comes with the power
// manager, which drops pm_off_req eight fabric cycles into the reset.
// pm_off_ack stays 1 through the reset and falls only after power-up has
// opened client traffic.
task automatic case_ack_fabric_reset_off();
  string  name;
  bit     done;
  Request requests[NUM_CLIENTS];
  real    fall_ns;
  real    open_ns;
  real    reset_ns;
  real    rise_ns;
  name = "ack_fabric_reset_off";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  u_power.power_down(40000, done);
  if (!done) begin
    return;
  end
  queue_off_requests(33800, requests);
  fabric_cycles(40);
  #(0.37);

  fork
    watch_ack_fall(8000, fall_ns, open_ns);
    begin
      rst_fabric_n = 1'b0;
      reset_ns     = $realtime;
      fabric_resets++;
      fabric_cycles(7);
      drive_off_request(1'b0);
      fabric_cycles(6);
      #(0.41);
      rst_fabric_n = 1'b1;
      rise_ns      = $realtime;
      fabric_reset_end_ns = rise_ns;
      slices_off   = 1'b0;
      off_since_ns = FOREVER_NS;
    end
  join
  power_sequence = 1'b0;
  check_case(fall_ns > 0.0, name, "pm_off_ack did not fall after pm_off_req fell");
  check_case(fall_ns < 0.0 || fall_ns > rise_ns, name,
             $sformatf("pm_off_ack fell at %0.3f ns, %0.3f ns after pm_off_req fell, inside the fabric reset from %0.3f ns to %0.3f ns, with the slices off and no power-up run",
                       fall_ns, fall_ns - power_up_ns, reset_ns, rise_ns));
  check_case(open_ns > 0.0, name, "pm_off_ack fell before any port was ready, so power-up had not opened client traffic");
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    wait_accepted(requests[c], 4000);
  end
  wait_clients(8000);
endtask

// Case B: pm_off_req falls, and 21 GPU cycles into power-up a fabric reset
// of 9 cycles comes. pm_off_ack stays 1 until power-up has opened client
// traffic. The power manager then asks for power-down again, three fabric
// cycles after the reset ends or once pm_off_ack has fallen, whichever is
// later. pm_off_ack rises only once that power-down is complete, and no port
// is ready while pm_off_req and pm_off_ack are both 1.
task automatic case_ack_fabric_reset_power_up();
  string  name;
  bit     done;
  Request requests[NUM_CLIENTS];
  string  message;
  real    fall_ns;
  real    open_ns;
  real    reset_ns;
  real    rise_ns;
  real    request_ns;
  int     waited;
  name = "ack_fabric_reset_power_up";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  wait_snoops(4000);
  u_power.power_down(40000, done);
  if (!done) begin
    return;
  end
  queue_off_requests(33900, requests);
  fabric_cycles(40);
  drive_off_request(1'b0);

  fork
    watch_ack_fall(8000, fall_ns, open_ns);
    begin
      gpu_cycles(21);
      #(0.29);
      rst_fabric_n = 1'b0;
      reset_ns     = $realtime;
      fabric_resets++;
      fabric_cycles(9);
      #(0.33);
      rst_fabric_n = 1'b1;
      rise_ns      = $realtime;
      fabric_reset_end_ns = rise_ns;
      slices_off   = 1'b0;
      off_since_ns = FOREVER_NS;
    end
  join
  check_case(fall_ns > 0.0, name, "pm_off_ack did not fall after pm_off_req fell");
  check_case(fall_ns < 0.0 || fall_ns > rise_ns, name,
             $sformatf("pm_off_ack fell at %0.3f ns, inside a fabric reset from %0.3f ns to %0.3f ns taken during power-up",
                       fall_ns, reset_ns, rise_ns));
  check_case(open_ns > 0.0, name, "pm_off_ack fell before any port was ready, so power-up had not opened client traffic");
  if (fall_ns < 0.0) begin
    return;
  end

  // New power-down request
  while ($realtime < rise_ns + 3.0 * fabric_period_ns) begin
    @(posedge clk_fabric);
  end
  drive_off_request(1'b1);
  request_ns = $realtime;
  waited     = 0;
  while (pm_off_ack !== 1'b1 && waited < 40000) begin
    @(posedge clk_fabric);
    waited++;
  end
  slices_off   = 1'b1;
  off_since_ns = $realtime;
  check_case(pm_off_ack === 1'b1, name, "pm_off_ack did not rise for the second power-down request");
  note($sformatf("%s: pm_off_ack rose %0.3f ns after the second request", name, $realtime - request_ns));
  check_nothing_outstanding({name, ": pm_off_ack rose"});
  if (!model.all_in_fabric(message)) begin
    fail({name, ": pm_off_ack rose before a power-down had drained the slices: ", message});
  end
  fabric_cycles(100);
  u_power.power_up(40000, done);
  wait_clients(8000);
endtask

// ===========================================================================
// Address bit 39
// ===========================================================================

// A fresh cache: a load miss with bit 39 set reads its own address, and two
// full write-back stores whose addresses differ only in bit 39 allocate two
// sectors
task automatic case_top_address_bit();
  string   name;
  sector_t sector;
  sector_t cleared;
  sector_t first;
  sector_t second;
  Request  load;
  Request  stores[2];
  int      reads;
  int      cleared_reads;
  name = "top_address_bit";
  phase(name);
  sector      = sector_of(40'ha1_e411_3460);
  cleared       = sector_of(40'h21_e411_3460);
  reads       = count_reads(sector);
  cleared_reads = count_reads(cleared);
  load        = make_load(sector);
  push(0, load);
  wait_done(load, 4000, name);
  check_case(count_reads(sector) == reads + 1, name,
             $sformatf("a load miss of a1e4113460 sent %0d ReadNoSnp of a1e4113460 and %0d of 21e4113460",
                       count_reads(sector) - reads, count_reads(cleared) - cleared_reads));
  check_case(!load.error, name, "load of a1e4113460 returned rsp_error");

  first  = sector_of(40'h00_091a_0ac0);
  second = sector_of(40'h80_091a_0ac0);
  check_case(line_kind(line_of_sector(first)) < NUM_CLIENTS && line_kind(line_of_sector(second)) < NUM_CLIENTS, name,
             "the two sectors are not each owned by one client");
  stores[0] = make_store(line_kind(line_of_sector(first)), first, '1, 1'b0);
  stores[1] = make_store(line_kind(line_of_sector(second)), second, '1, 1'b0);
  push(line_kind(line_of_sector(first)), stores[0]);
  wait_accepted(stores[0], 2000);
  gpu_cycles(8);
  push(line_kind(line_of_sector(second)), stores[1]);
  wait_accepted(stores[1], 2000);
  gpu_cycles(20);
  load = make_load(first);
  load.policy = 1'b0;
  push(line_kind(line_of_sector(first)), load);
  wait_done(load, 4000, name);
  check_case(!load.error && load.rdata == stores[0].data, name,
             $sformatf("load of 00091a0ac0 after full write-back stores to 00091a0ac0 and 80091a0ac0 returned %s",
                       load.rdata == stores[1].data ? "the data of the store to 80091a0ac0" : "other data than its store"));
endtask
