// =============================================================================
// l2_tb_cases_ports.svh : stores behind loads at the client ports
// =============================================================================

// ===========================================================================
// Two unanswered loads with one req_id
// ===========================================================================

// Client own misses on sector X of the slice with req_id k, and the fabric
// holds the fill back. It then loads Y, which the cache holds, with the same
// req_id, and that hit is answered. Client held keeps rsp_ready at 0 over 20
// load misses of the slice, and 600 cycles later the fill of X arrives
// without response room. Client own stores X in full 40 cycles after that,
// and client other, with nothing outstanding in the slice, releases 40
// cycles later. The release must be answered within HELD_RELEASE_BOUND while
// the held client still holds. Once it takes its responses, the load of X
// returns the data from before the store and a later load the store.
task automatic case_held_shared_id(int slice, int held, int own, int other, bit write_through, int id, int base);
  string   name;
  sector_t x;
  sector_t y;
  Request  loads[$];
  Request  setup;
  Request  miss;
  Request  hit;
  Request  store;
  Request  release_request;
  Request  check;
  int      y_reads;
  name = $sformatf("held_shared_id_slice%0d_c%0d_o%0d_p%0d_id%0d_%0s", slice, held, own, other, id,
                   write_through ? "wt" : "wb");
  phase(name);
  quiet_cache(name);
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 30;

  // Y resident and clean
  x     = owned_sector(own, slice, 12, base, 1);
  y     = owned_sector(own, slice, 13, base + 100, 2);
  setup = make_store(own, y, '1, 1'b0);
  push(own, setup);
  push(own, make_release());
  wait_clients(4000);

  // Miss on X, then a hit on Y, under one req_id
  held_reads[x] = 1'b1;
  miss          = make_load(x);
  miss.id       = id;
  miss.id_given = 1'b1;
  push(own, miss);
  wait_reads(x, 1, 1000, name);
  y_reads      = count_reads(y);
  hit          = make_load(y);
  hit.id       = id;
  hit.id_given = 1'b1;
  push(own, hit);
  wait_done(hit, 1000, name);
  check_case(count_reads(y) == y_reads, name, $sformatf("load of the resident sector %h read the fabric", addr_of_sector(y)));
  check_case(hit.rdata == setup.data, name, $sformatf("load of %h does not return the store before it", addr_of_sector(y)));
  check_case(!miss.done, name, $sformatf("load of %h answered while the fabric holds its fill", addr_of_sector(x)));

  // Held client fills the slice, then X's fill arrives
  hold_responses(held, slice, base + 200, 20, loads);
  gpu_cycles(600);
  held_reads.delete(x);
  gpu_cycles(40);
  store = make_store(own, x, '1, write_through);
  push(own, store);
  gpu_cycles(40);
  release_request = make_release();
  push(other, release_request);
  wait_response(release_request, HELD_RELEASE_BOUND);
  check_case(release_request.done, name,
             $sformatf("release of client %0d, with nothing in slice %0d, not answered within %0d cycles while client %0d holds rsp_ready low and client %0d stores to %h behind its load of it, whose req_id %0d its answered load of %h also had",
                       other, slice, HELD_RELEASE_BOUND, held, own, addr_of_sector(x), id, addr_of_sector(y)));
  if (release_request.done) begin
    $display("%s: client %0d release answered in %0d cycles", name, other, release_request.latency);
    check_case(!release_request.error, name, $sformatf("release of client %0d answered with rsp_error", other));
  end
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  // Everything completes once the held client takes its responses
  take_responses(held, loads, name);
  wait_done(miss, 4000, name);
  wait_done(release_request, 4000, name);
  check_case(miss.rdata == initial_data(x), name,
             $sformatf("load of client %0d to %h does not return the data from before its own later store", own, addr_of_sector(x)));
  wait_clients(4000);
  check = make_load(x);
  push(own, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client %0d to %h after its store does not return it", own,
                                                        addr_of_sector(x)));
  settle();
  check_nothing_outstanding(name);
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
endtask

// Three sets of roles, each with write-back and write-through stores
task automatic held_shared_id_rounds();
  int roles[3][4];
  int ids[3];
  int round;
  roles = '{'{0, 3, 2, 1}, '{NUM_SLICES - 1, 0, 1, 3}, '{2, 1, 3, 0}};
  ids   = '{5, 37, 63};
  round = 0;
  for (int r = 0; r < 3; r++) begin
    for (int wt = 0; wt < 2; wt++) begin
      case_held_shared_id(roles[r][0], roles[r][1], roles[r][2], roles[r][3], wt[0], ids[r], 66000 + 400 * round);
      round++;
    end
  end
endtask

// ===========================================================================
// Loads and full stores in turn
// ===========================================================================

// Client c owns four lines in each of its slices, 2c and 2c + 1 (slice c at
// 4 slices), with every sector valid. Every client then offers 3000 requests
// back to back, each a load of one sector of a line or a full write-back
// store of the next sector of that line, going round its lines. No request
// meets a partial store, so all four ports must be accepted in every cycle
// of the window.
task automatic case_mixed_rate();
  string   name;
  int      per_client;
  int      own_slices;
  int      lines;
  int      line;
  int      turn;
  int      first;
  int      slices[NUM_CLIENTS][8];
  int      sets[NUM_CLIENTS][8];
  int      tags[NUM_CLIENTS][8];
  longint  bytes_start;
  longint  bytes_end;
  longint  cycle_start;
  longint  cycle_end;
  real     rate;
  Request  request;
  name       = "mixed_rate";
  per_client = 3000;
  own_slices = NUM_SLICES / NUM_CLIENTS;
  lines      = 4 * own_slices;
  phase(name);
  quiet_cache(name);

  // Lines with every sector valid, two stored and two filled
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int l = 0; l < lines; l++) begin
      slices[c][l] = own_slices * c + l % own_slices;
      sets[c][l]   = 48 + l;
      tags[c][l]   = owned_tag(c, slices[c][l], sets[c][l], 9000 + 16 * l);
      for (int x = 0; x < 4; x++) begin
        if (x < 2) begin
          push(c, make_store(c, sector_of(make_addr(tags[c][l], sets[c][l], slices[c][l], x)), '1, 1'b0));
        end else begin
          push(c, make_load(sector_of(make_addr(tags[c][l], sets[c][l], slices[c][l], x))));
        end
      end
    end
  end
  wait_clients(20000);
  gpu_cycles(20);

  // Requests back to back
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    for (int n = 0; n < per_client; n++) begin
      line  = (n / 2) % lines;
      turn  = (n / 2) / lines;
      first = turn % 4;
      if (n % 2 == 0) begin
        request = make_load(sector_of(make_addr(tags[c][line], sets[c][line], slices[c][line], first)));
        request.policy = 1'b0;
      end else begin
        request = make_store(c, sector_of(make_addr(tags[c][line], sets[c][line], slices[c][line], (first + 1) % 4)), '1, 1'b0);
      end
      push(c, request);
    end
  end

  // Window after the warm-up
  gpu_cycles(300);
  bytes_start = 0;
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    bytes_start += clients[c].accepted_bytes;
  end
  cycle_start = gpu_cycle;
  gpu_cycles(2000);
  bytes_end = 0;
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    bytes_end += clients[c].accepted_bytes;
  end
  cycle_end = gpu_cycle;
  rate = real'(bytes_end - bytes_start) / real'(cycle_end - cycle_start);
  $display("%s: %0d bytes in %0d cycles", name, bytes_end - bytes_start, cycle_end - cycle_start);
  $display("FIGURE mixed_bytes_per_cycle %0.2f", rate);
  check_case(rate >= 127.9, name,
             $sformatf("loads and full write-back stores in turn from all four clients accepted at %0.2f bytes per cycle, expected 128",
                       rate));
  wait_clients(20000);
endtask

// One client offers 1200 requests back to back to one sector that hits, a
// load and a full write-back store in turn. Every request must be accepted
// in its cycle, and each load returns the store before it.
task automatic case_load_store_stream(int client, int slice, int base, output real rate);
  string   name;
  sector_t sector;
  Request  stream[$];
  Request  request;
  Request  previous;
  longint  accepted_start;
  longint  accepted_end;
  longint  cycle_start;
  longint  cycle_end;
  int      wrong;
  int      first_wrong;
  name = $sformatf("load_store_stream_client%0d_slice%0d", client, slice);
  phase(name);
  wait_clients(20000);
  sector   = owned_sector(client, slice, 61, base, 2);
  previous = make_store(client, sector, '1, 1'b0);
  push(client, previous);
  push(client, make_load(sector));
  wait_clients(4000);
  gpu_cycles(20);

  for (int i = 0; i < 1200; i++) begin
    if (i % 2 == 0) begin
      request = make_load(sector);
      request.policy = 1'b0;
    end else begin
      request = make_store(client, sector, '1, 1'b0);
    end
    push(client, request);
    stream.push_back(request);
  end

  // Window after the warm-up
  gpu_cycles(100);
  accepted_start = clients[client].accepted;
  cycle_start    = gpu_cycle;
  gpu_cycles(1000);
  accepted_end = clients[client].accepted;
  cycle_end    = gpu_cycle;
  rate = real'(accepted_end - accepted_start) / real'(cycle_end - cycle_start);
  $display("%s: %0d requests accepted in %0d cycles", name, accepted_end - accepted_start, cycle_end - cycle_start);
  check_case(rate >= 0.999, name,
             $sformatf("loads and full stores of one hitting sector in turn accepted at %0.3f per cycle, expected 1.000", rate));

  // Each load returns the store before it
  wait_clients(8000);
  wrong       = 0;
  first_wrong = -1;
  foreach (stream[i]) begin
    if (stream[i].op == OP_STORE) begin
      previous = stream[i];
    end else if (!stream[i].done || stream[i].rdata != previous.data) begin
      if (wrong == 0) begin
        first_wrong = i;
      end
      wrong++;
    end
  end
  check_case(wrong == 0, name, $sformatf("%0d of the %0d loads to %h do not return the store before them, the first at request %0d",
                                         wrong, stream.size() / 2, addr_of_sector(sector), first_wrong));
endtask

task automatic load_store_streams();
  real rate;
  real worst;
  case_load_store_stream(0, 3 % NUM_SLICES, 67000, worst);
  case_load_store_stream(2, NUM_SLICES - 1, 67100, rate);
  if (rate < worst) begin
    worst = rate;
  end
  $display("FIGURE load_store_per_cycle_one_sector %0.3f", worst);
endtask
