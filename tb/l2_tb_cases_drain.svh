// =============================================================================
// l2_tb_cases_drain.svh : buffer matching and drains before power-down
// =============================================================================

// ===========================================================================
// Buffer entries of neighbouring sectors
// ===========================================================================

// Slice-local address bit k as a bit of the sector number: sector bits 1..0,
// set bits 10..5 and tag bits 34..11 (the slice bits 4..2 stay)
function automatic int local_bit(int k);
  return k < 2 ? k : k + 3;
endfunction

function automatic sector_t neighbour(sector_t sector, int k);
  sector_t flipped;
  flipped = sector;
  flipped[local_bit(k)] = ~flipped[local_bit(k)];
  return flipped;
endfunction

// A client that writes bytes of the sector, or -1 for agent data alone.
// Mixed lines give every client bytes in every sector, so a turn picks one.
function automatic int writer_of(sector_t sector, int turn);
  int kind;
  kind = line_kind(line_of_sector(sector));
  if (kind < NUM_CLIENTS) begin
    return kind;
  end
  if (kind == KIND_AGENT) begin
    return -1;
  end
  return turn % NUM_CLIENTS;
endfunction

// A base sector whose neighbours in every local address bit have a client
// writer. The bit count is an argument, so that the search is not unrolled.
function automatic sector_t neighbour_base(int slice, int start, int bits);
  sector_t base;
  bit      usable;
  for (int t = start; t < start + 4096; t++) begin
    base   = sector_of(make_addr(t, 61, slice, 1));
    usable = writer_of(base, 0) >= 0;
    for (int k = 0; k < bits && usable; k++) begin
      usable = writer_of(neighbour(base, k), 0) >= 0;
    end
    if (usable) begin
      return base;
    end
  end
  fail($sformatf("no usable base sector in slice %0d from tag %0d", slice, start));
  return base;
endfunction

function automatic Request neighbour_store(sector_t sector, int turn);
  int        client;
  bit [31:0] owned;
  bit [31:0] mask;
  client = writer_of(sector, turn);
  owned  = owned_mask(sector, client);
  mask   = owned & ({turn[3:0], 28'h0F0_F00F} ^ 32'h5A3C_96E1);
  if (mask == 0 || mask == '1) begin
    mask = owned & 32'h7FFF_FFFE;
  end
  if (mask == 0) begin
    mask = owned;
  end
  return make_store(client, sector, mask, 1'b1);
endfunction

// One round: a store to the base sector, then first stores to its
// neighbours while its entry is live and open, then a release
task automatic neighbour_round(sector_t base, int bits, int turn, string name);
  Request  base_store;
  Request  release_request;
  sector_t sector;
  base_store = neighbour_store(base, turn);
  push(writer_of(base, turn), base_store);
  wait_accepted(base_store, 2000);
  gpu_cycles(8);
  for (int k = 0; k < bits; k++) begin
    sector = neighbour(base, k);
    push(writer_of(sector, turn + k), neighbour_store(sector, turn + k));
  end
  wait_clients(4000);
  gpu_cycles(8);
  release_request = make_release();
  push(turn % NUM_CLIENTS, release_request);
  wait_done(release_request, 4000, name);
endtask

// A partial write-through store must open its own buffer entry while the
// entry of a sector one local address bit away is live and open. Each
// round stores a base sector, then the 32 sectors that differ from it in
// one bit, then releases. A round opens 33 entries, so over 64 rounds the
// base of the swept slice takes each of its 64 entries once. Every other
// slice runs one round.
task automatic case_buffer_neighbours(int swept, int rounds, int bits);
  string   name;
  sector_t bases[$];
  string   message;
  int      comp_min;
  int      comp_max;
  name = "buffer_neighbours";
  phase(name);
  wait_clients(20000);
  comp_min             = knobs.comp_delay_min;
  comp_max             = knobs.comp_delay_max;
  knobs.comp_delay_min = 1;
  knobs.comp_delay_max = 4;
  for (int s = 0; s < NUM_SLICES; s++) begin
    bases.push_back(neighbour_base(s, 16000 + 64 * s, bits));
  end

  // Queue loops keep the rounds from being unrolled by the simulator
  foreach (bases[s]) begin
    if (s != swept) begin
      neighbour_round(bases[s], bits, s, name);
    end
  end
  for (int round = 0; round < rounds; round++) begin
    neighbour_round(bases[swept], bits, round, name);
  end
  for (int c = 0; c < NUM_CLIENTS; c++) begin
    push(c, make_release());
  end
  wait_clients(20000);
  knobs.comp_delay_min = comp_min;
  knobs.comp_delay_max = comp_max;
  if (!model.all_in_fabric(message)) begin
    fail({name, ": ", message});
  end

  // Every sector read back
  foreach (bases[s]) begin
    push(s % NUM_CLIENTS, make_load(bases[s]));
    for (int k = 0; k < bits; k++) begin
      push((s + k) % NUM_CLIENTS, make_load(neighbour(bases[s], k)));
    end
  end
  wait_clients(20000);
endtask

// ===========================================================================
// Buffered stores at power-down
// ===========================================================================

// Every slice takes 70 partial write-through stores just before pm_off_req
// rises, with Comps slow enough that its buffer is full and the last stores
// still wait in front of it. They must all reach fabric memory before
// pm_off_ack, and loads after the power-up must return them.
task automatic case_power_down_buffers(int per_slice);
  string     name;
  sector_t   sectors[$];
  int        writers[$];
  sector_t   sector;
  bit [31:0] mask;
  bit        done;
  string     message;
  int        client;
  name = "power_down_buffers";
  phase(name);
  knobs.agent_per_mille = 0;
  knobs.snoop_per_mille = 0;
  wait_clients(20000);
  knobs.comp_delay_min = 150;
  knobs.comp_delay_max = 250;
  for (int i = 0; i < per_slice; i++) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      client = (i + s) % NUM_CLIENTS;
      sector = owned_sector(client, s, 24 + i / 4, 17000, i % 4);
      mask   = owned_mask(sector, client) & (32'h0FF0_F00F << (i % 5));
      push(client, make_store(client, sector, mask, 1'b1));
      sectors.push_back(sector);
      writers.push_back(client);
    end
  end
  wait_clients(20000);
  u_power.power_down(40000, done);
  knobs.comp_delay_min = 2;
  knobs.comp_delay_max = 12;
  if (!done) begin
    return;
  end
  check_nothing_outstanding(name);
  if (!model.all_in_fabric(message)) begin
    fail({name, ": pm_off_ack rose before the buffered stores reached the fabric: ", message});
  end
  u_power.power_up(40000, done);

  // Each writer reads its own sectors, so that a lost byte shows
  foreach (sectors[i]) begin
    push(writers[i], make_load(sectors[i]));
  end
  wait_clients(20000);
endtask
