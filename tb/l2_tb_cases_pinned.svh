// =============================================================================
// l2_tb_cases_pinned.svh : loads without response room beside stores
// =============================================================================

// Client 3 holds its responses in every case below but the rate and hit
// latency cases, and a release of another client must be answered within
// this bound meanwhile.
localparam int PINNED_RELEASE_BOUND = 3000;

// ===========================================================================
// Writes of watched sectors
// ===========================================================================

// The watched sectors and the record of their writes (class WatchedWrite;
// watched_sectors, watched_writes, watched_open) are declared in the bench
// package. The bench module declares no class and no variable of a class
// type outside automatic tasks and functions, and forks no process inside a
// task: each is built as a class within the module, which keeps the module
// from being flattened, and the bench then takes hours to compile.

// Request, data and Comp are taken as the design sees them, at the edge of
// clk_fabric that carries each flit
always @(posedge clk_fabric) begin
  if (!rst_fabric_n) begin
    watched_open.delete();
  end else begin
    note_watched_flits();
  end
end

// One edge of clk_fabric; the record is a variable of an automatic function
function automatic void note_watched_flits();
  WatchedWrite write;
  if (txreq_flitv === 1'b1 && (txreq_flit[51:48] == 4'd2 || txreq_flit[51:48] == 4'd3)
      && watched_sectors.exists(txreq_flit[39:5])) begin
    write           = new();
    write.sector    = txreq_flit[39:5];
    write.txnid     = int'(txreq_flit[47:40]);
    write.enables   = '0;
    write.data      = '0;
    write.has_data  = 1'b0;
    write.t_request = $realtime;
    write.t_comp    = FOREVER_NS;
    watched_open[write.txnid] = write;
    watched_writes.push_back(write);
  end
  if (txdat_flitv === 1'b1 && watched_open.exists(int'(txdat_flit[296:289]))) begin
    if (!watched_open[int'(txdat_flit[296:289])].has_data) begin
      watched_open[int'(txdat_flit[296:289])].enables  = txdat_flit[287:256];
      watched_open[int'(txdat_flit[296:289])].data     = txdat_flit[255:0];
      watched_open[int'(txdat_flit[296:289])].has_data = 1'b1;
    end
  end
  if (rxrsp_flitv === 1'b1 && rxrsp_flit[13:10] == 4'd1 && watched_open.exists(int'(rxrsp_flit[9:2]))) begin
    watched_open[int'(rxrsp_flit[9:2])].t_comp = $realtime;
    watched_open.delete(int'(rxrsp_flit[9:2]));
  end
endfunction

// A full write of the data, acknowledged before t
function automatic bit written_before(sector_t sector, bit [255:0] data, real t);
  foreach (watched_writes[i]) begin
    if (watched_writes[i].sector == sector && watched_writes[i].has_data && watched_writes[i].enables == '1
        && watched_writes[i].data == data && watched_writes[i].t_comp <= t) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

function automatic void show_writes(sector_t sector, string name, bit [255:0] first, bit [255:0] second);
  foreach (watched_writes[i]) begin
    if (watched_writes[i].sector == sector) begin
      $display("%s: write of %h requested at %0.3f ns, Comp at %0.3f ns, enables %h, data %0s", name,
               addr_of_sector(sector), watched_writes[i].t_request, watched_writes[i].t_comp, watched_writes[i].enables,
               watched_writes[i].data == first ? "of the first store" : watched_writes[i].data == second ? "of the second store" : "other");
    end
  end
endfunction

// ===========================================================================
// Steps
// ===========================================================================

// Sectors read once by client 0, so that later loads of them hit
task automatic make_resident(sector_t sectors[$], output bit [255:0] data[$], input string name);
  Request loads[$];
  data.delete();
  foreach (sectors[i]) begin
    loads.push_back(make_load(sectors[i]));
    push(0, loads[i]);
  end
  foreach (loads[i]) begin
    wait_done(loads[i], 4000, name);
    data.push_back(loads[i].rdata);
  end
endtask

// Client 3 holds over ten hits of the slice, which fill its response queue
task automatic hold_hits(int slice, int tag, output Request loads[$]);
  sector_t sectors[$];
  resident_sectors(tag, slice, sectors);
  hold_client3_hits(sectors, loads);
  gpu_cycles(100);
endtask

// Release of another client, answered while client 3 still holds
task automatic bounded_release(int client, Request held[$], string name, string scene, output Request release_request);
  release_request = make_release();
  push(client, release_request);
  wait_response(release_request, PINNED_RELEASE_BOUND);
  check_case(release_request.done, name,
             $sformatf("release of client %0d not answered within %0d cycles while client 3 holds rsp_ready low and %0s",
                       client, PINNED_RELEASE_BOUND, scene));
  if (!release_request.done) begin
    $display("%s: release of client %0d %0s", name, client,
             release_request.accepted ? "accepted by its port but not answered" : "still waits at its port");
  end else begin
    $display("%s: client %0d release answered in %0d cycles", name, client, release_request.latency);
    check_case(!release_request.error, name, $sformatf("release of client %0d answered with rsp_error", client));
  end
  check_case(!held[0].done, name, "load of client 3 answered while rsp_ready is low");
endtask

// Client 3 takes its responses, and a release that waited is reported
task automatic free_held(Request held[$], Request release_request, string name);
  longint freed;
  freed = gpu_cycle;
  free_client3(held, name);
  if (!release_request.done) begin
    wait_done(release_request, 4000, name);
    if (release_request.done) begin
      $display("%s: release answered %0d cycles after client 3 began to take its responses", name, int'(gpu_cycle - freed));
    end
  end
endtask

// A load that the case means to wait for response room, reported when it did not
function automatic void expect_waiting(Request request, string name);
  $display("%s: load of %h %0s while client 3 holds", name, request.addr,
           request.done ? "answered (setup: it found room)" : "waits");
endfunction

// Later load of the client, which must see its own store
task automatic load_sees_store(int client, Request store, string name);
  Request check;
  wait_clients(4000);
  check = make_load(sector_of(store.addr));
  push(client, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == merged(check.rdata, store), name,
             $sformatf("load of client %0d to %h after its store does not return it", client, store.addr));
endtask

// enter_as_owner, which gives a store of another client to the owner's bytes
// the owner as writer in the reference model, is in the reference model
// package, since the client driver calls it at acceptance.

// ===========================================================================
// Own store behind own load
// ===========================================================================

// Client 3 sends its held hits, a load of X that hits and a full write-back
// store of X back to back, before the slice stops its requests.
task automatic case_pinned_own_store(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     load;
  Request     store;
  Request     release_request;
  name = $sformatf("pinned_own_store_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(3, slice, 12, base, 1);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  resident_sectors(base + 10, slice, sectors);

  hold_client3_hits(sectors, held);
  load  = make_load(x);
  store = make_store(3, x, '1, 1'b0);
  push(3, load);
  push(3, store);
  gpu_cycles(60);
  $display("%s: load of X %0s, store of X %0s", name, load.accepted ? "accepted" : "waiting",
           store.accepted ? "accepted" : "waiting");
  bounded_release(2, held, name, "its store of X waits behind its own load of X", release_request);

  free_held(held, release_request, name);
  wait_done(load, 4000, name);
  check_case(load.rdata == prior[0], name,
             $sformatf("load of client 3 to %h does not return the data from before its own later store", load.addr));
  load_sees_store(3, store, name);
endtask

// ===========================================================================
// Two unread loads of one client
// ===========================================================================

// Client 0 loads Y then X, both hits or both misses, and stores X in full
task automatic case_pinned_two_loads(int slice, bit hits, int base);
  string      name;
  sector_t    x;
  sector_t    y;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     load_y;
  Request     load_x;
  Request     store;
  Request     release_request;
  name = $sformatf("pinned_two_loads_%0s_slice%0d", hits ? "hits" : "misses", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(0, slice, 13, base, 1);
  y = sector_of(make_addr(base + 1, 14, slice, 2));
  sectors.push_back(y);
  sectors.push_back(x);
  if (hits) begin
    make_resident(sectors, prior, name);
  end else begin
    prior.push_back(model.read_fabric(y));
    prior.push_back(model.read_fabric(x));
  end
  hold_hits(slice, base + 10, held);

  load_y = make_load(y);
  load_x = make_load(x);
  store  = make_store(0, x, '1, 1'b0);
  push(0, load_y);
  push(0, load_x);
  push(0, store);
  gpu_cycles(40);
  expect_waiting(load_y, name);
  bounded_release(2, held, name, "client 0 has loads of Y and X unread before its store of X", release_request);
  $display("%s: store of client 0 %0s", name, store.accepted ? "accepted" : "waiting at its port");

  free_held(held, release_request, name);
  wait_done(load_y, 4000, name);
  wait_done(load_x, 4000, name);
  check_case(load_y.rdata == prior[0], name, $sformatf("load of %h does not return its own sector", load_y.addr));
  check_case(load_x.rdata == prior[1], name,
             $sformatf("load of client 0 to %h does not return the data from before its own later store", load_x.addr));
  load_sees_store(0, store, name);
endtask

// ===========================================================================
// Two loads of one sector, then a store
// ===========================================================================

task automatic case_pinned_repeated_load(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     first;
  Request     second;
  Request     store;
  Request     release_request;
  name = $sformatf("pinned_repeated_load_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(0, slice, 15, base, 3);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 10, held);

  first  = make_load(x);
  second = make_load(x);
  store  = make_store(0, x, '1, 1'b0);
  push(0, first);
  push(0, second);
  push(0, store);
  gpu_cycles(40);
  expect_waiting(first, name);
  bounded_release(2, held, name, "client 0 has two loads of X unread before its store of X", release_request);
  $display("%s: store of client 0 %0s", name, store.accepted ? "accepted" : "waiting at its port");

  free_held(held, release_request, name);
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  check_case(first.rdata == prior[0], name,
             $sformatf("first load of client 0 to %h does not return the data from before its own later store", first.addr));
  check_case(second.rdata == prior[0], name,
             $sformatf("second load of client 0 to %h does not return the data from before its own later store", second.addr));
  load_sees_store(0, store, name);
endtask

// ===========================================================================
// Third client on a dropping sector
// ===========================================================================

// 0 for the data before the store, 1 for the store, -1 for neither
function automatic int version_of(bit [255:0] data, bit [255:0] old_data, bit [255:0] new_data);
  if (data == old_data) begin
    return 0;
  end
  if (data == new_data) begin
    return 1;
  end
  return -1;
endfunction

// Client 0 loads X without room and stores X in full, so that X is marked
// to drop. Client 1 loads X twice behind it and once more at the end.
task automatic case_pinned_dropping_sector(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     load;
  Request     store;
  Request     others[3];
  Request     release_request;
  int         version[3];
  name = $sformatf("pinned_dropping_sector_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(0, slice, 16, base, 0);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 10, held);

  load  = make_load(x);
  store = make_store(0, x, '1, 1'b0);
  push(0, load);
  push(0, store);
  gpu_cycles(40);
  expect_waiting(load, name);
  others[0] = make_load(x);
  others[1] = make_load(x);
  push(1, others[0]);
  push(1, others[1]);
  gpu_cycles(40);
  bounded_release(2, held, name, "X is marked to drop behind a load of client 0 and client 1 loads X", release_request);
  $display("%s: store of client 0 %0s", name, store.accepted ? "accepted" : "waiting at its port");

  free_held(held, release_request, name);
  wait_done(load, 4000, name);
  check_case(load.rdata == prior[0], name,
             $sformatf("load of client 0 to %h does not return the data from before its own later store", load.addr));
  for (int i = 0; i < 2; i++) begin
    wait_done(others[i], 4000, name);
  end
  wait_clients(4000);
  others[2] = make_load(x);
  push(1, others[2]);
  wait_done(others[2], 4000, name);
  for (int i = 0; i < 3; i++) begin
    version[i] = version_of(others[i].rdata, prior[0], store.data);
    check_case(version[i] >= 0, name, $sformatf("load %0d of client 1 to %h returns neither the data before the store nor the store",
                                                i, others[i].addr));
  end
  $display("%s: loads of client 1 return versions %0d, %0d, %0d", name, version[0], version[1], version[2]);
  for (int i = 1; i < 3; i++) begin
    check_case(version[i] >= version[i - 1], name,
               $sformatf("load %0d of client 1 to %h returns older data than its load %0d", i, others[i].addr, i - 1));
  end
  load_sees_store(0, store, name);
endtask

// ===========================================================================
// Snooped fill without room
// ===========================================================================

// Client 0 misses on X. An invalidation of X's line arrives while the fill
// is held back, the fill then arrives without response room, and client 0
// stores X in full.
task automatic case_pinned_snooped_fill(int slice, int base);
  string      name;
  sector_t    x;
  bit [255:0] prior;
  Request     held[$];
  Request     load;
  Request     store;
  Request     release_request;
  Snoop       snoop;
  int         reads;
  int         waited;
  name = $sformatf("pinned_snooped_fill_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x      = owned_sector(0, slice, 17, base, 2);
  prior = model.read_fabric(x);
  hold_hits(slice, base + 10, held);

  reads          = count_reads(x);
  held_reads[x]  = 1'b1;
  load           = make_load(x);
  push(0, load);
  wait_reads(x, reads + 1, 1000, name);
  snoop = queue_snoop(line_of_sector(x), 1'b1, 1'b0, $realtime);
  wait_snoop_answer(snoop, 2000);
  check_case(answer_cycles(snoop) >= 0, name, "invalidating snoop not answered while the fill of its line is held back");

  held_reads.delete(x);
  waited = 0;
  while (u_fabric.read_outstanding_to_sector(x) && waited < 2000) begin
    @(posedge clk_gpu);
    waited++;
  end
  gpu_cycles(40);
  expect_waiting(load, name);
  store = make_store(0, x, '1, 1'b0);
  push(0, store);
  gpu_cycles(40);
  bounded_release(2, held, name, "the snooped fill of X waits for room before a store of X of its own client", release_request);

  free_held(held, release_request, name);
  wait_done(load, 4000, name);
  check_case(load.rdata != store.data, name, $sformatf("load of client 0 to %h returns its own later store", load.addr));
  check_case(load.rdata == prior, name, $sformatf("load of client 0 to %h does not return the fill data", load.addr));
  load_sees_store(0, store, name);
endtask

// ===========================================================================
// Dirty sector stored during a release's walk
// ===========================================================================

// Client 1 stores X in full, write-back, while client 0's load of X waits
// without room, and releases. Client 1's 24 other dirty sectors of the slice
// lengthen the walk, and client 0 stores X in full once the given number of
// them has been written.
task automatic case_pinned_walk_store(int slice, int progress, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     load;
  Request     fillers[$];
  Request     first_store;
  Request     second_store;
  Request     first_release;
  Request     second_release;
  int         walked;
  bit         seen_second;
  name = $sformatf("pinned_walk_store_%0d_slice%0d", progress, slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(1, slice, 40, base, 2);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 10, held);

  load = make_load(x);
  push(0, load);
  gpu_cycles(40);
  expect_waiting(load, name);
  for (int i = 0; i < 24; i++) begin
    fillers.push_back(make_store(1, owned_sector(1, slice, i < 12 ? 8 + i : 36 + i, base + 100, i % 4), '1, 1'b0));
    push(1, fillers[i]);
  end
  first_store = make_store(1, x, '1, 1'b0);
  push(1, first_store);
  wait_accepted(first_store, 1000);
  gpu_cycles(40);

  watched_sectors[x] = 1'b1;
  first_release = make_release();
  push(1, first_release);
  wait_accepted(first_release, 1000);
  walked = 0;
  for (int waited = 0; walked < progress && waited < 2000; waited++) begin
    @(posedge clk_gpu);
    walked = 0;
    foreach (fillers[i]) begin
      walked += count_writes(sector_of(fillers[i].addr));
    end
  end
  second_store = make_store(0, x, '1, 1'b0);
  push(0, second_store);
  wait_accepted(second_store, 1000);
  enter_as_owner(second_store);
  walked = 0;
  foreach (fillers[i]) begin
    walked += count_writes(sector_of(fillers[i].addr));
  end
  $display("%s: store of client 0 accepted %0d cycles after the release, with %0d of 24 other dirty sectors and %0d writes of X requested",
           name, int'(second_store.cycle_accept - first_release.cycle_accept), walked, count_writes(x));

  wait_response(first_release, PINNED_RELEASE_BOUND);
  check_case(first_release.done, name,
             $sformatf("release of client 1 not answered within %0d cycles while client 3 holds rsp_ready low", PINNED_RELEASE_BOUND));
  if (first_release.done) begin
    $display("%s: client 1 release answered in %0d cycles", name, first_release.latency);
    check_case(written_before(x, first_store.data, first_release.t_response), name,
               $sformatf("release of client 1 answered before its store to %h was written and acknowledged", addr_of_sector(x)));
    foreach (fillers[i]) begin
      check_case(count_writes(sector_of(fillers[i].addr)) == 1, name,
                 $sformatf("release of client 1 answered with %0d writes of its dirty sector %h", count_writes(sector_of(fillers[i].addr)),
                           fillers[i].addr));
    end
  end

  free_client3(held, name);
  wait_done(load, 4000, name);
  check_case(load.rdata != second_store.data, name,
             $sformatf("load of client 0 to %h returns its own later store", load.addr));
  check_case(load.rdata == prior[0] || load.rdata == first_store.data, name,
             $sformatf("load of client 0 to %h returns neither the data before client 1's store nor that store", load.addr));
  wait_done(first_release, 4000, name);
  wait_clients(4000);

  second_release = make_release();
  push(0, second_release);
  wait_done(second_release, 4000, name);
  check_case(written_before(x, second_store.data, second_release.t_response), name,
             $sformatf("release of client 0 answered before its store to %h was written and acknowledged", addr_of_sector(x)));
  wait_fabric_idle(4000);
  show_writes(x, name, first_store.data, second_store.data);

  // No write of the first store after one of the second
  seen_second = 1'b0;
  foreach (watched_writes[i]) begin
    if (watched_writes[i].sector == x) begin
      if (watched_writes[i].data == second_store.data) begin
        seen_second = 1'b1;
      end else if (seen_second && watched_writes[i].data == first_store.data) begin
        check_case(1'b0, name, $sformatf("write of client 1's data to %h after a write of client 0's later store", addr_of_sector(x)));
      end
    end
  end
  check_case(model.read_fabric(x) == second_store.data, name,
             $sformatf("fabric memory at %h does not end with client 0's later store", addr_of_sector(x)));
  watched_sectors.delete(x);
endtask

// ===========================================================================
// Loads and full stores of one client at one per cycle
// ===========================================================================

// With one sector, the client alternates a load and a full store of it.
// With two lines, it loads the four sectors of one line and stores the
// sectors of another line of the same set in turn.
task automatic case_pinned_rate(int slice, bit two_lines, int base);
  string      name;
  sector_t    loaded[4];
  sector_t    stored[4];
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     stream[$];
  Request     request;
  int         stalls;
  real        rate;
  name = $sformatf("pinned_rate_%0s_slice%0d", two_lines ? "two_lines" : "one_sector", slice);
  phase(name);
  quiet_cache(name);
  for (int k = 0; k < 4; k++) begin
    if (two_lines) begin
      stored[k] = owned_sector(0, slice, 50, base, k);
      loaded[k] = sector_of(make_addr(owned_tag(0, slice, 50, base) + 1, 50, slice, k));
    end else begin
      stored[k] = owned_sector(0, slice, 50, base, 1);
      loaded[k] = stored[k];
    end
    sectors.push_back(loaded[k]);
    sectors.push_back(stored[k]);
  end
  make_resident(sectors, prior, name);
  wait_clients(4000);
  gpu_cycles(20);

  for (int i = 0; i < 1200; i++) begin
    if (i % 2 == 0) begin
      request = make_load(loaded[(i / 2) % 4]);
    end else begin
      request = make_store(0, stored[(i / 2) % 4], '1, 1'b0);
    end
    push(0, request);
    if (i >= 16) begin
      stream.push_back(request);
    end
  end
  wait_clients(8000);
  stalls = stream_stalls(stream);
  rate   = real'(stream.size() - 1) / real'(stream.size() - 1 + stalls);
  $display("%s: %0d requests accepted with %0d stalls, %0.3f per cycle", name, stream.size(), stalls, rate);
  check_case(stalls <= 1, name, $sformatf("alternating loads and full stores%0s accepted at %0.3f per cycle, expected 1.000",
                                          two_lines ? " of two lines of one set" : " of one sector", rate));
endtask

// ===========================================================================
// Every way of a set held by a load
// ===========================================================================

// Clients 3, 0, 1 and 2 load lines A to D of set S without room, then
// client 0 stores in full to line E of the same set, which misses.
task automatic case_pinned_locked_set(int slice, int base);
  string      name;
  sector_t    lines[4];
  sector_t    e;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     loads[4];
  Request     store;
  Request     release_request;
  Request     check;
  Request     releases[NUM_CLIENTS];
  int         set;
  name = $sformatf("pinned_locked_set_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  set = 20;
  for (int k = 0; k < 4; k++) begin
    lines[k] = sector_of(make_addr(base + k, set, slice, 1));
    sectors.push_back(lines[k]);
  end
  e = owned_sector(0, slice, set, base + 10, 1);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 100, held);

  for (int k = 0; k < 4; k++) begin
    loads[k] = make_load(lines[k]);
    push((k + 3) % NUM_CLIENTS, loads[k]);
  end
  gpu_cycles(60);
  for (int k = 1; k < 4; k++) begin
    expect_waiting(loads[k], name);
  end
  store = make_store(0, e, '1, 1'b0);
  push(0, store);
  gpu_cycles(40);
  bounded_release(2, held, name, "lines A to D of the set wait for room and a full store misses in that set", release_request);
  check_case(store.accepted, name, $sformatf("full store of client 0 to %h, whose set is held by four loads, not taken", store.addr));

  free_held(held, release_request, name);
  for (int k = 0; k < 4; k++) begin
    wait_done(loads[k], 4000, name);
    check_case(loads[k].rdata == prior[k], name, $sformatf("load of %h does not return its own line", loads[k].addr));
  end
  load_sees_store(0, store, name);
  release_all(4'b0001, releases, name);
  check = make_load(e);
  push(1, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client 1 to %h after client 0's release does not return its store",
                                                      store.addr));
endtask

// ===========================================================================
// Snoop mark, then a store of another client
// ===========================================================================

// Client 0 loads X without room, an invalidation of X's line arrives, and
// client 1 stores X in full, write-back.
task automatic case_pinned_snoop_mark(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     load;
  Request     store;
  Request     release_request;
  Request     own_release;
  Request     check;
  Snoop       snoop;
  name = $sformatf("pinned_snoop_mark_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(1, slice, 18, base, 1);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 10, held);

  load = make_load(x);
  push(0, load);
  gpu_cycles(40);
  expect_waiting(load, name);
  snoop = queue_snoop(line_of_sector(x), 1'b1, 1'b0, $realtime);
  wait_snoop_answer(snoop, 2000);
  check_case(answer_cycles(snoop) >= 0, name, "invalidating snoop not answered while a load of its line waits for room");
  watched_sectors[x] = 1'b1;
  store = make_store(1, x, '1, 1'b0);
  push(1, store);
  wait_accepted(store, 1000);
  gpu_cycles(40);
  bounded_release(2, held, name, "a snooped sector with a load waiting for room takes a store of another client", release_request);

  free_held(held, release_request, name);
  wait_done(load, 4000, name);
  check_case(load.rdata == prior[0] || load.rdata == store.data, name,
             $sformatf("load of client 0 to %h returns neither the data before client 1's store nor that store", load.addr));
  wait_clients(4000);
  check = make_load(x);
  push(1, check);
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client 1 to %h after its store does not return it", addr_of_sector(x)));
  own_release = make_release();
  push(1, own_release);
  wait_done(own_release, 4000, name);
  check_case(written_before(x, store.data, own_release.t_response), name,
             $sformatf("release of client 1 answered before its store to %h was written and acknowledged", addr_of_sector(x)));
  check_case(model.read_fabric(x) == store.data, name,
             $sformatf("fabric memory at %h does not hold client 1's store after its release", addr_of_sector(x)));
  watched_sectors.delete(x);
endtask

// ===========================================================================
// Steps of the later cases
// ===========================================================================

// Misses of one client on distinct sets of the slice, whose reads the fabric
// holds back until release_reads
task automatic held_misses(int client, int slice, int count, int tag, int set, output sector_t sectors[$],
                           output Request loads[$], input string name);
  Request request;
  sectors.delete();
  loads.delete();
  for (int i = 0; i < count; i++) begin
    sectors.push_back(sector_of(make_addr(tag + i, set + i, slice, i % 4)));
    held_reads[sectors[i]] = 1'b1;
    request = make_load(sectors[i]);
    push(client, request);
    loads.push_back(request);
    wait_reads(sectors[i], 1, 1000, name);
  end
endtask

// The held reads are answered, and their fills have left the fabric
task automatic release_reads(sector_t sectors[$]);
  int waited;
  foreach (sectors[i]) begin
    held_reads.delete(sectors[i]);
  end
  foreach (sectors[i]) begin
    waited = 0;
    while (u_fabric.read_outstanding_to_sector(sectors[i]) && waited < 2000) begin
      @(posedge clk_fabric);
      waited++;
    end
  end
endtask

// The driver sets rsp_ready at each rising edge from the percentage, so a
// percentage of 100 for one cycle, changed at falling edges, lets exactly
// one response through.
task automatic take_one_response(int client, string name);
  longint taken;
  @(negedge clk_gpu);
  taken = clients[client].responses;
  clients[client].rsp_ready_percent = 100;
  @(negedge clk_gpu);
  clients[client].rsp_ready_percent = 0;
  gpu_cycles(4);
  check_case(clients[client].responses == taken + 1, name,
             $sformatf("client %0d took %0d responses with rsp_ready high for one cycle, expected 1", client,
                       int'(clients[client].responses - taken)));
endtask

// A store of another client to the owner's bytes, entered as the owner's as
// soon as it is accepted, because a release may write it before the case
// resumes: the client driver enters a store marked owner_entry when it
// accepts it (no process is forked here, as written at the top of this file).
task automatic enter_when_accepted(Request store);
  if (store.accepted) begin
    enter_as_owner(store);
  end else begin
    store.owner_entry = 1'b1;
  end
endtask

// ===========================================================================
// Hits beside misses of one client
// ===========================================================================

// Client 0 misses on the given number of sectors of the slice, whose reads
// the fabric holds back, and the streaming client then sends 200 loads of
// eight resident sectors back to back. They are measured from the 17th.
task automatic case_pinned_hits_under_misses(int slice, int misses, int streaming, int base);
  string      name;
  sector_t    hits[$];
  sector_t    missing[$];
  bit [255:0] prior[$];
  Request     miss_loads[$];
  Request     stream[$];
  Request     request;
  int         stalls;
  real        rate;
  name = $sformatf("pinned_hits_under_%0d_misses_client%0d_slice%0d", misses, streaming, slice);
  phase(name);
  quiet_cache(name);
  for (int k = 0; k < 8; k++) begin
    hits.push_back(sector_of(make_addr(base + k / 4, 20 + k / 4, slice, k % 4)));
  end
  make_resident(hits, prior, name);
  wait_clients(4000);
  held_misses(0, slice, misses, base + 20, 50, missing, miss_loads, name);
  gpu_cycles(20);

  for (int i = 0; i < 200; i++) begin
    request = make_load(hits[i % 8]);
    push(streaming, request);
    if (i >= 16) begin
      stream.push_back(request);
    end
  end
  foreach (stream[i]) begin
    wait_done(stream[i], 4000, name);
  end
  foreach (miss_loads[i]) begin
    check_case(!miss_loads[i].done, name, $sformatf("miss of %h answered while its read is held back", miss_loads[i].addr));
  end
  stalls = stream_stalls(stream);
  rate   = real'(stream.size() - 1) / real'(stream.size() - 1 + stalls);
  $display("%s: %0d loads accepted with %0d stalls, %0.3f per cycle", name, stream.size(), stalls, rate);
  if (streaming == 0) begin
    check_case(rate >= 0.99, name, $sformatf("hits of client 0 beside its %0d misses accepted at %0.3f per cycle, expected 1.000",
                                             misses, rate));
  end else begin
    check_case(stalls == 0, name, $sformatf("hits of client %0d beside %0d misses of client 0 accepted at %0.3f per cycle, expected 1.000",
                                            streaming, misses, rate));
  end

  release_reads(missing);
  foreach (miss_loads[i]) begin
    wait_done(miss_loads[i], 4000, name);
  end
endtask

// ===========================================================================
// Hit in the set of a pending miss
// ===========================================================================

// Client 0 misses on line A of a set, whose read the fabric holds for 300
// cycles, and loads a sector of resident line B of the same set right
// behind the miss and again once the read has left.
task automatic case_pinned_hit_under_miss(int slice, int base);
  string      name;
  sector_t    a;
  sector_t    b[2];
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     miss;
  Request     hits[2];
  longint     read_cycle;
  int         set;
  name = $sformatf("pinned_hit_under_miss_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  set = 26;
  for (int k = 0; k < 2; k++) begin
    b[k] = sector_of(make_addr(base, set, slice, k + 1));
    sectors.push_back(b[k]);
  end
  a = sector_of(make_addr(base + 1, set, slice, 1));
  make_resident(sectors, prior, name);
  wait_clients(4000);
  gpu_cycles(20);

  held_reads[a] = 1'b1;
  miss    = make_load(a);
  hits[0] = make_load(b[0]);
  push(0, miss);
  push(0, hits[0]);
  wait_reads(a, 1, 1000, name);
  read_cycle = gpu_cycle;
  hits[1] = make_load(b[1]);
  push(0, hits[1]);
  for (int k = 0; k < 2; k++) begin
    wait_done(hits[k], 200, name);
    if (hits[k].done) begin
      $display("%s: hit of line B %0s answered in %0d cycles", name, k == 0 ? "behind the miss" : "after the read", hits[k].latency);
      check_case(hits[k].latency <= 12, name,
                 $sformatf("hit of %h in the set of a pending miss of its client answered in %0d cycles, more than 12",
                           hits[k].addr, hits[k].latency));
      check_case(hits[k].rdata == prior[k], name, $sformatf("hit of %h does not return its own sector", hits[k].addr));
    end
  end
  check_case(!miss.done, name, "miss of line A answered while its read is held back");

  gpu_cycles(300 - int'(gpu_cycle - read_cycle));
  held_reads.delete(a);
  wait_done(miss, 1000, name);
  check_case(miss.rdata == model.read_fabric(a), name, $sformatf("miss of %h does not return the fill data", miss.addr));
endtask

// ===========================================================================
// Loads of the holding client past its full response path
// ===========================================================================

// With the defer queue empty, client 3 holds and sends 16 hits back to back,
// which fill its response path and leave the last of them in the slice and
// the crossbar.
task automatic case_pinned_holder_loads(int slice, int base);
  string   name;
  sector_t sectors[$];
  Request  held[$];
  Request  release_request;
  int      accepted;
  name = $sformatf("pinned_holder_loads_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  resident_sectors(base, slice, sectors);
  for (int i = 0; i < 6; i++) begin
    sectors.push_back(sectors[i]);
  end

  hold_client3_hits(sectors, held);
  gpu_cycles(100);
  accepted = 0;
  foreach (held[i]) begin
    accepted += int'(held[i].accepted);
  end
  $display("%s: %0d of %0d loads of client 3 accepted", name, accepted, held.size());
  bounded_release(2, held, name, "its loads fill its response path and more wait behind them", release_request);

  free_held(held, release_request, name);
  wait_clients(4000);
endtask

// ===========================================================================
// Load and store behind another client's dropping entry
// ===========================================================================

// Client 0 loads X without room and stores X in full, so that X drops.
// Client 1 then loads X, which waits behind the dropping entry, and stores
// X in full.
task automatic case_pinned_behind_dropping(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     first_load;
  Request     first_store;
  Request     second_load;
  Request     second_store;
  Request     release_request;
  name = $sformatf("pinned_behind_dropping_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(0, slice, 25, base, 3);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  hold_hits(slice, base + 10, held);

  first_load  = make_load(x);
  first_store = make_store(0, x, '1, 1'b0);
  push(0, first_load);
  push(0, first_store);
  gpu_cycles(40);
  expect_waiting(first_load, name);
  $display("%s: store of client 0 %0s", name, first_store.accepted ? "accepted" : "waiting at its port");

  second_load  = make_load(x);
  second_store = make_store(1, x, '1, 1'b0);
  enter_when_accepted(second_store);
  push(1, second_load);
  push(1, second_store);
  gpu_cycles(60);
  expect_waiting(second_load, name);
  $display("%s: store of client 1 %0s", name, second_store.accepted ? "accepted" : "waiting at its port");
  bounded_release(2, held, name, "client 1 loads and stores X behind client 0's dropping entry of X", release_request);

  free_held(held, release_request, name);
  wait_done(first_load, 4000, name);
  wait_done(second_load, 4000, name);
  check_case(first_load.rdata == prior[0], name,
             $sformatf("load of client 0 to %h does not return the data from before its own later store", first_load.addr));
  check_case(second_load.rdata == prior[0] || second_load.rdata == first_store.data, name,
             $sformatf("load of client 1 to %h returns %0s", second_load.addr,
                       second_load.rdata == second_store.data ? "its own later store"
                                                              : "neither the data before client 0's store nor that store"));
  load_sees_store(1, second_store, name);
endtask

// ===========================================================================
// Every miss entry held
// ===========================================================================

// Client 3 misses on five sectors, whose fills arrive once its hits fill the
// response path, so it holds five filled entries. Clients 1, 2 and 0 each
// take the last three with a hit without room. Client 0 then loads X, a
// sector of the line of its own entry, and stores X in full.
task automatic case_pinned_full_entries(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    entry_sectors[3];
  sector_t    sectors[$];
  sector_t    hit_sectors[$];
  sector_t    missing[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     misses[$];
  Request     entry_loads[3];
  Request     load;
  Request     store;
  Request     release_request;
  name = $sformatf("pinned_full_entries_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  for (int c = 0; c < 3; c++) begin
    entry_sectors[c] = owned_sector(c, slice, 21 + c, base, 0);
    sectors.push_back(entry_sectors[c]);
  end
  x = sector_in_line(line_of_sector(entry_sectors[0]), 1);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  resident_sectors(base + 10, slice, hit_sectors);

  clients[3].rsp_ready_percent = 0;
  held_misses(3, slice, 5, base + 20, 50, missing, misses, name);
  hold_client3_hits(hit_sectors, held);
  gpu_cycles(200);
  release_reads(missing);
  gpu_cycles(40);
  foreach (misses[i]) begin
    check_case(!misses[i].done, name, "load of client 3 answered while rsp_ready is low");
  end

  // One entry each for clients 1, 2 and 0
  for (int k = 0; k < 3; k++) begin
    entry_loads[k] = make_load(entry_sectors[(k + 1) % 3]);
    push((k + 1) % 3, entry_loads[k]);
    gpu_cycles(20);
  end
  gpu_cycles(40);
  for (int k = 0; k < 3; k++) begin
    expect_waiting(entry_loads[k], name);
  end

  load  = make_load(x);
  store = make_store(0, x, '1, 1'b0);
  push(0, load);
  push(0, store);
  gpu_cycles(60);
  $display("%s: load of X %0s, store of X %0s", name, load.accepted ? "accepted" : "waiting at its port",
           store.accepted ? "accepted" : "waiting at its port");
  bounded_release(2, held, name, "every miss entry of the slice is held and client 0 loads and stores X", release_request);

  free_held(held, release_request, name);
  foreach (misses[i]) begin
    wait_done(misses[i], 4000, name);
  end
  for (int k = 0; k < 3; k++) begin
    wait_done(entry_loads[k], 4000, name);
    check_case(entry_loads[k].rdata == prior[(k + 1) % 3], name, $sformatf("load of %h does not return its own sector",
                                                                          entry_loads[k].addr));
  end
  wait_done(load, 4000, name);
  check_case(load.rdata == prior[3], name,
             $sformatf("load of client 0 to %h does not return the data from before its own later store", load.addr));
  load_sees_store(0, store, name);
endtask

// ===========================================================================
// Frozen sector after its first load replays
// ===========================================================================

// Client 3 holds five entries and clients 1 and 2 one each, all misses whose
// reads the fabric holds back. Client 0 loads X, which hits without room and
// takes the last entry, and loads X again, which finds none. Client 3 then
// takes one response, so the first load of X replays and the response path
// fills again. Client 1, the owner of X, stores X in full and loads it.
task automatic case_pinned_freeze_replay(int slice, int base);
  string      name;
  sector_t    x;
  sector_t    sectors[$];
  sector_t    hit_sectors[$];
  sector_t    missing[$];
  sector_t    other_missing[$];
  sector_t    one_sector[$];
  bit [255:0] prior[$];
  Request     held[$];
  Request     misses[$];
  Request     other_misses[$];
  Request     one_load[$];
  Request     first;
  Request     second;
  Request     store;
  Request     check;
  int         version[2];
  name = $sformatf("pinned_freeze_replay_slice%0d", slice);
  phase(name);
  quiet_cache(name);
  x = owned_sector(1, slice, 24, base, 2);
  sectors.push_back(x);
  make_resident(sectors, prior, name);
  resident_sectors(base + 10, slice, hit_sectors);

  clients[3].rsp_ready_percent = 0;
  held_misses(3, slice, 5, base + 20, 50, missing, misses, name);
  for (int c = 1; c < 3; c++) begin
    held_misses(c, slice, 1, base + 30 + c, 54 + c, one_sector, one_load, name);
    other_missing.push_back(one_sector[0]);
    other_misses.push_back(one_load[0]);
  end
  hold_client3_hits(hit_sectors, held);
  gpu_cycles(200);

  first = make_load(x);
  push(0, first);
  gpu_cycles(40);
  expect_waiting(first, name);
  second = make_load(x);
  push(0, second);
  gpu_cycles(60);
  $display("%s: second load of X %0s", name, second.accepted ? "accepted" : "waiting at its port");

  take_one_response(3, name);
  gpu_cycles(40);
  $display("%s: first load of X %0s", name, first.done ? "answered" : "not answered");
  store = make_store(1, x, '1, 1'b0);
  push(1, store);
  wait_accepted(store, 1000);
  check = make_load(x);
  push(1, check);
  gpu_cycles(60);
  $display("%s: load of client 1 %0s", name, check.done ? "answered while client 3 holds" : "waits");

  free_client3(held, name);
  release_reads(missing);
  release_reads(other_missing);
  foreach (misses[i]) begin
    wait_done(misses[i], 4000, name);
  end
  foreach (other_misses[i]) begin
    wait_done(other_misses[i], 4000, name);
  end
  wait_done(check, 4000, name);
  check_case(check.rdata == store.data, name, $sformatf("load of client 1 to %h after its store does not return it", check.addr));
  wait_done(first, 4000, name);
  wait_done(second, 4000, name);
  version[0] = version_of(first.rdata, prior[0], store.data);
  version[1] = version_of(second.rdata, prior[0], store.data);
  $display("%s: loads of client 0 return versions %0d, %0d", name, version[0], version[1]);
  for (int i = 0; i < 2; i++) begin
    check_case(version[i] >= 0, name, $sformatf("load %0d of client 0 to %h returns neither the data before client 1's store nor that store",
                                                i, addr_of_sector(x)));
  end
  check_case(version[1] >= version[0], name, $sformatf("second load of client 0 to %h returns older data than its first", first.addr));
  load_sees_store(1, store, name);
endtask

// ===========================================================================
// Rounds
// ===========================================================================

task automatic pinned_rounds();
  case_pinned_own_store(0, 80000);
  case_pinned_two_loads(1 % NUM_SLICES, 1'b1, 81000);
  case_pinned_two_loads(2 % NUM_SLICES, 1'b0, 82000);
  case_pinned_repeated_load(3 % NUM_SLICES, 83000);
  case_pinned_dropping_sector(NUM_SLICES - 1, 84000);
  case_pinned_snooped_fill(0, 85000);
  case_pinned_rate(2 % NUM_SLICES, 1'b0, 87000);
  case_pinned_rate(2 % NUM_SLICES, 1'b1, 87500);
  case_pinned_locked_set(3 % NUM_SLICES, 88000);
  case_pinned_snoop_mark(NUM_SLICES - 1, 89000);
  case_pinned_hit_under_miss(1 % NUM_SLICES, 90000);
  case_pinned_holder_loads(4 % NUM_SLICES, 91000);
  case_pinned_freeze_replay(NUM_SLICES - 2, 94000);
  for (int misses = 3; misses <= 5; misses++) begin
    case_pinned_hits_under_misses(5 % NUM_SLICES, misses, 0, 95000 + 300 * misses);
  end
  case_pinned_hits_under_misses(5 % NUM_SLICES, 5, 1, 97000);

  // Last, because a lost write fails every later release of its client
  case_pinned_walk_store(1 % NUM_SLICES, 1, 86000);
  case_pinned_walk_store(5 % NUM_SLICES, 12, 86500);
endtask

// A store behind a load of its own client that cannot leave the defer
// queue while the holding client holds: behind another client's dropping
// entry, and with every miss entry held. Both fail, against the Interface
// Specification, section 4.5.
task automatic pinned_open_rounds();
  case_pinned_behind_dropping(6 % NUM_SLICES, 92000);
  case_pinned_full_entries(3 % NUM_SLICES, 93000);
endtask
