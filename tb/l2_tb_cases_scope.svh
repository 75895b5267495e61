// =============================================================================
// l2_tb_cases_scope.svh : releases beside held loads and failed writes
// =============================================================================

// ===========================================================================
// Held client, generic
// ===========================================================================

// The held client stops taking responses and misses on distinct lines of one
// slice. Their fills arrive without response room and back the slice up.
task automatic hold_responses(int client, int slice, int tag, int count, output Request loads[$]);
  Request request;
  loads.delete();
  clients[client].rsp_ready_percent = 0;
  for (int i = 0; i < count; i++) begin
    request = make_load(sector_of(make_addr(tag + i, (40 + i) % NUM_SETS, slice, i % 4)));
    push(client, request);
    loads.push_back(request);
  end
endtask

task automatic take_responses(int client, Request loads[$], string name);
  clients[client].rsp_ready_percent = 100;
  foreach (loads[i]) begin
    wait_done(loads[i], 4000, name);
  end
  foreach (loads[i]) begin
    check_case(!loads[i].error, name, $sformatf("held load of %h answered with rsp_error", loads[i].addr));
  end
endtask

// Waits like wait_done, but leaves the verdict to the caller
task automatic wait_response(Request request, int limit_cycles);
  int waited;
  waited = 0;
  while (!request.done && waited < limit_cycles) begin
    @(posedge clk_gpu);
    waited++;
  end
endtask

// ===========================================================================
// Store behind its own client's waiting load
// ===========================================================================

// Client held keeps rsp_ready at 0 over 20 load misses of the slice. Client
// own then misses on sector X of the slice and, 40 cycles later, stores X in
// full. Its load waits for the held client's responses. Client other, with
// nothing in the slice, releases 40 cycles after the store and must be
// answered within the bound while the held client still holds. Once it
// takes its responses, the load returns X from before the store and a later
// load returns the store.
//
// In the first form the load reaches the slice after 600 held cycles. In
// the filled form it is sent with the held loads, and the fabric holds its
// fill back for 600 cycles, until the response queue is full, so that the
// fill waits in a filled miss entry.
//
// With beyond set, client own first misses on five sectors of the next
// slice, the most that one client holds there, whose fills the fabric holds
// back until the end.
//
// With own_release set, client own releases instead of client other. Its
// release covers its store, so it must have written X and had the Comp when
// it is answered, within HELD_RELEASE_BOUND and while the held client still
// holds, and the load of X still returns the data from before the store.
task automatic case_held_own_store(int slice, int held, int own, int other, bit filled, bit write_through, bit beyond,
                                   int base, bit own_release = 1'b0);
  string   name;
  Request  loads[$];
  Request  load;
  Request  store;
  Request  release_request;
  Request  check;
  sector_t sector;
  sector_t elsewhere[$];
  Request  early[$];
  int      bound;
  int      writes;
  bound = RELEASE_ANSWER_BOUND;
  if (own_release) begin
    other = own;
    bound = HELD_RELEASE_BOUND;
  end
  name = $sformatf("held_own_%0s_slice%0d_c%0d_o%0d_p%0d_%0s_%0s%0s", own_release ? "release" : "store", slice, held, own,
                   other, filled ? "filled" : "deferred", write_through ? "wt" : "wb", beyond ? "_beyond" : "");
  phase(name);
  quiet_cache(name);
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 30;
  sector = owned_sector(own, slice, 12, base + 100, 1);
  load   = make_load(sector);
  if (beyond) begin
    for (int i = 0; i < 5; i++) begin
      elsewhere.push_back(owned_sector(own, (slice + 1) % NUM_SLICES, 20 + i, base + 200, i % 4));
      held_reads[elsewhere[i]] = 1'b1;
      early.push_back(make_load(elsewhere[i]));
      push(own, early[i]);
    end
    for (int i = 0; i < 5; i++) begin
      wait_reads(elsewhere[i], 1, 1000, name);
    end
  end
  hold_responses(held, slice, base, 20, loads);
  if (filled) begin
    held_reads[sector] = 1'b1;
    push(own, load);
    wait_reads(sector, 1, 1000, name);
    gpu_cycles(600);
    held_reads.delete(sector);
  end else begin
    gpu_cycles(600);
    push(own, load);
  end
  gpu_cycles(40);

  writes = count_writes(sector);
  store  = make_store(own, sector, '1, write_through);
  push(own, store);
  gpu_cycles(40);
  release_request = make_release();
  push(other, release_request);
  wait_response(release_request, bound);
  check_case(release_request.done, name,
             $sformatf("release of client %0d, %0s, not answered within %0d cycles while client %0d holds rsp_ready low and the store of client %0d to %h waits for its own load",
                       other, own_release ? "which covers that store" : $sformatf("with nothing in slice %0d", slice),
                       bound, held, own, addr_of_sector(sector)));
  if (release_request.done) begin
    $display("%s: client %0d release answered in %0d cycles", name, other, release_request.latency);
    check_case(!release_request.error, name, $sformatf("release of client %0d answered with rsp_error", other));
  end
  if (release_request.done && own_release) begin
    check_case(count_writes(sector) > writes && !u_fabric.write_outstanding_to_sector(sector), name,
               $sformatf("release of client %0d answered with %0d writes of its stored sector %h, %0s", own,
                         count_writes(sector) - writes, addr_of_sector(sector),
                         count_writes(sector) > writes ? "the last without its Comp" : "before the store was written"));
  end
  $display("%s: load of %h %0s, %0d fill reads sent", name, addr_of_sector(sector), load.done ? "answered" : "waiting",
           count_reads(sector));
  check_case(!loads[0].done, name, "load answered while rsp_ready is low");

  take_responses(held, loads, name);
  foreach (elsewhere[i]) begin
    held_reads.delete(elsewhere[i]);
  end
  foreach (early[i]) begin
    wait_done(early[i], 4000, name);
  end
  wait_done(load, 4000, name);
  wait_done(release_request, 4000, name);
  check_case(load.rdata == initial_data(sector), name,
             $sformatf("load of client %0d to %h does not return the data from before its own later store", own, addr_of_sector(sector)));
  wait_clients(4000);
  check = make_load(sector);
  push(own, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client %0d to %h after its store does not return it", own,
                                                        addr_of_sector(sector)));
  knobs.read_delay_min = 4;
  knobs.read_delay_max = 20;
endtask

// Client own loads X, which the cache holds, while client held keeps
// rsp_ready at 0 over loads that fill the response path, so the load's
// response waits in the slice behind them. Client own then stores X in full
// and releases. The load has read X, so the store must not wait for it, and
// the release must be answered within the bound.
task automatic case_held_hit_release(int slice, int held, int own, int base);
  string   name;
  sector_t sector;
  sector_t others[$];
  Request  loads[$];
  Request  load;
  Request  store;
  Request  release_request;
  Request  request;
  name = $sformatf("held_hit_release_slice%0d_c%0d_o%0d", slice, held, own);
  phase(name);
  quiet_cache(name);
  sector = owned_sector(own, slice, 12, base, 1);
  push(own, make_load(sector));
  for (int i = 0; i < 6; i++) begin
    others.push_back(sector_of(make_addr(base + 10 + i / 4, 36 + i / 4, slice, i % 4)));
    push(held, make_load(others[i]));
  end
  wait_clients(4000);
  clients[held].rsp_ready_percent = 0;
  foreach (others[i]) begin
    request = make_load(others[i]);
    push(held, request);
    loads.push_back(request);
  end
  gpu_cycles(60);
  load = make_load(sector);
  push(own, load);
  gpu_cycles(40);
  store = make_store(own, sector, '1, 1'b0);
  push(own, store);
  gpu_cycles(20);
  release_request = make_release();
  push(own, release_request);
  wait_response(release_request, RELEASE_ANSWER_BOUND);
  check_case(release_request.done, name,
             $sformatf("release of client %0d not answered within %0d cycles while its store waits behind its load hit, which client %0d's responses hold",
                       own, RELEASE_ANSWER_BOUND, held));
  check_case(!load.done, name, "load answered while the held client's responses fill the return path");
  take_responses(held, loads, name);
  wait_done(load, 4000, name);
  wait_done(release_request, 4000, name);
  check_case(load.rdata == initial_data(sector), name,
             $sformatf("load of client %0d to %h does not return the data from before its own later store", own,
                       addr_of_sector(sector)));
endtask

// Client own misses on sector X of the slice, whose fill the fabric holds
// back, and stores X in full. A release of client other, sent meanwhile,
// must be answered within the bound, although the store waits for the fill.
// With beyond set, client own first misses on eight sectors of the next
// slice, also held. Every client and slice takes each role in
// port_store_rounds.
task automatic case_port_store_wait(int slice, int own, int other, bit beyond, int base);
  string   name;
  sector_t sector;
  sector_t elsewhere[$];
  Request  early[$];
  Request  load;
  Request  store;
  Request  release_request;
  Request  check;
  name = $sformatf("port_store_wait_slice%0d_o%0d_p%0d%0s", slice, own, other, beyond ? "_beyond" : "");
  phase(name);
  if (beyond) begin
    for (int i = 0; i < 8; i++) begin
      elsewhere.push_back(owned_sector(own, (slice + 1) % NUM_SLICES, 20 + i, base + 200, i % 4));
      held_reads[elsewhere[i]] = 1'b1;
      early.push_back(make_load(elsewhere[i]));
      push(own, early[i]);
    end
    for (int i = 0; i < 8; i++) begin
      wait_reads(elsewhere[i], 1, 1000, name);
    end
  end
  sector = owned_sector(own, slice, 12, base + 100, 1);
  held_reads[sector] = 1'b1;
  load = make_load(sector);
  push(own, load);
  wait_reads(sector, 1, 1000, name);
  store = make_store(own, sector, '1, 1'b0);
  push(own, store);
  gpu_cycles(20);
  release_request = make_release();
  push(other, release_request);
  wait_response(release_request, RELEASE_ANSWER_BOUND);
  check_case(release_request.done, name,
             $sformatf("release of client %0d not answered within %0d cycles while the store of client %0d to %h waits behind its own load, whose fill is held",
                       other, RELEASE_ANSWER_BOUND, own, addr_of_sector(sector)));
  held_reads.delete(sector);
  foreach (elsewhere[i]) begin
    held_reads.delete(elsewhere[i]);
  end
  foreach (early[i]) begin
    wait_done(early[i], 4000, name);
  end
  wait_done(load, 4000, name);
  wait_done(release_request, 4000, name);
  check_case(load.rdata == initial_data(sector), name,
             $sformatf("load of client %0d to %h does not return the data from before its own later store", own,
                       addr_of_sector(sector)));
  wait_clients(4000);
  check = make_load(sector);
  push(own, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client %0d to %h after its store does not return it", own,
                                                        addr_of_sector(sector)));
endtask

task automatic port_store_rounds();
  int round;
  round = 0;
  for (int own = 0; own < NUM_CLIENTS; own++) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int beyond = 0; beyond < 2; beyond++) begin
        case_port_store_wait(slice, own, (own + 1 + slice % 3) % NUM_CLIENTS, beyond[0], 62000 + 400 * round);
        round++;
      end
    end
  end
endtask

// ===========================================================================
// Failed writes charged by scope
// ===========================================================================

// Client 1 stores X and client 0 stores Y in full, write-back, in one slice,
// and client 0 releases. Its release writes both, and both Comps are held
// until both writes are out, so that neither write is acknowledged before
// the other is sent. One of them fails with resp_err 2.
//
// Y failing: only client 0 stored Y, and its release covers it, so client 0
// is charged and client 1, whose X was written cleanly, is not.
// X failing: client 1 stored X and the release of client 0 covered it as
// dirty data, so both are charged, client 1 at its next release.
task automatic case_release_scope(int slice, bit x_fails, int base);
  string   name;
  sector_t x;
  sector_t y;
  sector_t failing;
  Request  releases[NUM_CLIENTS];
  int      x_writes;
  int      y_writes;
  name = $sformatf("release_scope_slice%0d_%0s_fails", slice, x_fails ? "x" : "y");
  phase(name);
  quiet_cache(name);
  knobs.comp_error_resp = 2;
  x        = owned_sector(1, slice, 20, base, 1);
  y        = owned_sector(0, slice, 21, base, 2);
  x_writes = count_writes(x);
  y_writes = count_writes(y);
  failing  = x_fails ? x : y;

  push(1, make_store(1, x, '1, 1'b0));
  push(0, make_store(0, y, '1, 1'b0));
  wait_clients(4000);
  gpu_cycles(50);
  check_case(count_writes(x) == x_writes && count_writes(y) == y_writes, name, "write-back stores written before any release");

  // Release of client 0 with both Comps held
  failed_writes[failing] = 1'b1;
  held_comps[x]          = 1'b1;
  held_comps[y]          = 1'b1;
  releases[0]            = make_release();
  push(0, releases[0]);
  wait_writes(x, x_writes + 1, 4000, name);
  wait_writes(y, y_writes + 1, 4000, name);
  gpu_cycles(20);
  check_case(!releases[0].done, name, "release of client 0 answered while the Comps of its writes are held back");
  held_comps.delete(x);
  held_comps.delete(y);
  wait_done(releases[0], 4000, name);
  check_case(releases[0].error, name,
             $sformatf("release of client 0 answered without rsp_error, though it wrote %h, which failed with resp_err 2",
                       addr_of_sector(failing)));

  // Release of client 1, with X already written
  release_all(4'b0010, releases, name);
  check_case(count_writes(x) == x_writes + 1, name, $sformatf("%h written %0d times, expected once", addr_of_sector(x),
                                                             count_writes(x) - x_writes));
  if (x_fails) begin
    check_case(releases[1].error, name,
               $sformatf("release of client 1 answered without rsp_error, though its store to %h failed in the release of client 0",
                         addr_of_sector(x)));
  end else begin
    check_case(!releases[1].error, name,
               $sformatf("release of client 1 answered with rsp_error, though its store to %h was written without error and only %h of client 0 failed",
                         addr_of_sector(x), addr_of_sector(y)));
  end

  // Charges are spent
  release_all(4'b0011, releases, name);
  check_case(!releases[0].error && !releases[1].error, name, "release after the charged one answered with rsp_error");
  failed_writes.delete();
endtask

// Client 1 stores X in full, write-back, and client 2, which stored nothing,
// releases. Its release writes X, whose Comp fails while the release waits.
// Client 2 is charged as the release in progress, client 1 at its next
// release as the writer, and client 3 not at all.
task automatic case_release_scope_bystander(int slice, int base);
  string   name;
  sector_t x;
  Request  releases[NUM_CLIENTS];
  int      x_writes;
  name = $sformatf("release_scope_bystander_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  knobs.comp_error_resp = 2;
  x        = owned_sector(1, slice, 22, base, 3);
  x_writes = count_writes(x);
  push(1, make_store(1, x, '1, 1'b0));
  wait_clients(4000);
  gpu_cycles(50);

  failed_writes[x] = 1'b1;
  held_comps[x]    = 1'b1;
  releases[2]      = make_release();
  push(2, releases[2]);
  wait_writes(x, x_writes + 1, 4000, name);
  gpu_cycles(20);
  check_case(!releases[2].done, name, "release of client 2 answered while the Comp of its write is held back");
  held_comps.delete(x);
  wait_done(releases[2], 4000, name);
  check_case(releases[2].error, name,
             $sformatf("release of client 2 answered without rsp_error, though it wrote the dirty %h of client 1, which failed",
                       addr_of_sector(x)));

  release_all(4'b1010, releases, name);
  check_case(releases[1].error, name,
             $sformatf("release of client 1 answered without rsp_error, though its store to %h failed in the release of client 2",
                       addr_of_sector(x)));
  check_case(!releases[3].error, name,
             $sformatf("release of client 3 answered with rsp_error, though it stored nothing and had no release in progress when %h failed",
                       addr_of_sector(x)));
  failed_writes.delete();
endtask

// ===========================================================================
// Rounds
// ===========================================================================

// Two sets of roles, one in the first slice and one in the last, each with
// the load of X deferred and in a filled miss entry, and each with a
// write-back and a write-through store. Two more rounds in the first slice
// give client own five unanswered loads ahead of its load of X, and two
// more in each slice have its load hit before its store and release.
task automatic held_own_store_rounds();
  int roles[2][3];
  int round;
  roles = '{'{3, 2, 1}, '{0, 1, 3}};
  round = 0;
  for (int r = 0; r < 2; r++) begin
    for (int filled = 0; filled < 2; filled++) begin
      for (int wt = 0; wt < 2; wt++) begin
        case_held_own_store(r == 0 ? 0 : NUM_SLICES - 1, roles[r][0], roles[r][1], roles[r][2], filled[0], wt[0], 1'b0,
                            56000 + 400 * round);
        round++;
      end
    end
  end
  for (int filled = 0; filled < 2; filled++) begin
    case_held_own_store(0, roles[0][0], roles[0][1], roles[0][2], filled[0], filled[0], 1'b1, 56000 + 400 * round);
    round++;
  end
  case_held_hit_release(0, roles[0][0], roles[0][1], 56000 + 400 * round);
  case_held_hit_release(NUM_SLICES - 1, roles[1][0], roles[1][1], 56400 + 400 * round);
endtask

// Client own releases behind its own store in four sets of roles, each
// with its load deferred and with write-back and write-through stores, and
// the first two sets again with the load in a filled miss entry.
task automatic held_own_release_rounds();
  int roles[4][3];
  int round;
  roles = '{'{0, 3, 2}, '{NUM_SLICES - 1, 0, 1}, '{2, 1, 3}, '{1, 2, 0}};
  round = 0;

  // The fabric model seeds itself at time 0, which can come after the
  // bench's own seeding, so the run's seed is applied again to vary the fill
  // delays from seed to seed.
  u_fabric.reseed(64'(seed) * 64'h9E37_79B9_7F4A_7C15 ^ 64'hF00D);
  for (int r = 0; r < 4; r++) begin
    for (int wt = 0; wt < 2; wt++) begin
      case_held_own_store(roles[r][0], roles[r][1], roles[r][2], roles[r][2], 1'b0, wt[0], 1'b0, 64000 + 400 * round, 1'b1);
      round++;
    end
  end
  for (int r = 0; r < 2; r++) begin
    for (int wt = 0; wt < 2; wt++) begin
      case_held_own_store(roles[r][0], roles[r][1], roles[r][2], roles[r][2], 1'b1, wt[0], 1'b0, 64000 + 400 * round, 1'b1);
      round++;
    end
  end
endtask

task automatic release_scope_rounds();
  case_release_scope(0, 1'b0, 59000);
  case_release_scope(NUM_SLICES - 1, 1'b0, 59200);
  case_release_scope(0, 1'b1, 59400);
  case_release_scope(NUM_SLICES - 1, 1'b1, 59600);
  case_release_scope_bystander(2, 59800);
endtask
