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
