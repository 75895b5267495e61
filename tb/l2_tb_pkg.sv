// =============================================================================
// l2_tb_pkg.sv : bench-wide state, address fields and requests
// =============================================================================

package l2_tb_pkg;

  // ===========================================================================
  // Address fields
  // ===========================================================================

  // Slice count of the design under test, 8 unless the simulator defines
  // L2_TB_SLICES (4 is the only other legal value). L2_TB_SLICES_GIVEN
  // tells the bench to pass the count to the design.
`ifdef L2_TB_SLICES
`define L2_TB_SLICES_GIVEN
`else
`define L2_TB_SLICES 8
`endif

  localparam int NUM_CLIENTS  = 4;
  localparam int NUM_SLICES   = `L2_TB_SLICES;
  localparam int SLICE_BITS   = $clog2(NUM_SLICES);
  localparam int NUM_SETS     = 64;
  localparam int SECTOR_BYTES = 32;

  localparam int OP_LOAD      = 0;
  localparam int OP_STORE     = 1;
  localparam int OP_RELEASE   = 2;
  localparam int OP_RESERVED  = 3;

  localparam int OWNER_AGENT  = 4;
  localparam int NO_OWNER     = 5;

  localparam real FOREVER_NS  = 1.0e15;

  // Sector address is byte address [39:5], line address is [39:7]
  typedef bit [34:0] sector_t;
  typedef bit [32:0] line_t;

  // Sector [6:5], slice from bit 7, set above it, tag in the rest
  function automatic bit [39:0] make_addr(int tag, int set, int slice, int sector);
    bit [39:0] addr;
    addr = 40'(tag) << (13 + SLICE_BITS);
    addr = addr | (40'(set % NUM_SETS) << (7 + SLICE_BITS));
    addr = addr | (40'(slice % NUM_SLICES) << 7);
    addr = addr | (40'(sector % 4) << 5);
    return addr;
  endfunction

  function automatic sector_t sector_of(bit [39:0] addr);
    return addr[39:5];
  endfunction

  function automatic line_t line_of_sector(sector_t sector);
    return sector[34:2];
  endfunction

  function automatic int slice_of(sector_t sector);
    return int'((sector >> 2) % NUM_SLICES);
  endfunction

  function automatic int set_of(sector_t sector);
    return int'((sector >> (2 + SLICE_BITS)) % NUM_SETS);
  endfunction

  function automatic int index_in_line(sector_t sector);
    return int'(sector[1:0]);
  endfunction

  function automatic sector_t sector_in_line(line_t line, int index);
    bit [1:0] index_bits;
    index_bits = index[1:0];
    return {line, index_bits};
  endfunction

  function automatic bit [39:0] addr_of_sector(sector_t sector);
    return {sector, 5'b0};
  endfunction

  function automatic bit [31:0] mix32(bit [63:0] value);
    bit [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // ===========================================================================
  // Byte ownership
  // ===========================================================================

  // Every byte has one writer, a client or the outside agent, so that the
  // order of its versions is known. Most lines belong to one client; some mix
  // all four clients and the agent byte by byte, some only the clients, and
  // some hold agent data alone.
  localparam int KIND_MIX_AGENT   = 4;
  localparam int KIND_MIX_CLIENTS = 5;
  localparam int KIND_AGENT       = 6;

  function automatic int line_kind(line_t line);
    int code;
    code = int'(mix32({31'd0, line}) % 16);
    if (code < 12) begin
      return code / 3;
    end
    if (code < 14) begin
      return KIND_MIX_AGENT;
    end
    if (code == 14) begin
      return KIND_MIX_CLIENTS;
    end
    return KIND_AGENT;
  endfunction

  function automatic int owner_of(sector_t sector, int byte_index);
    int kind;
    kind = line_kind(line_of_sector(sector));
    if (kind < NUM_CLIENTS) begin
      return kind;
    end
    if (kind == KIND_MIX_AGENT) begin
      return (byte_index / 4 + index_in_line(sector)) % 5;
    end
    if (kind == KIND_MIX_CLIENTS) begin
      return (byte_index / 8 + index_in_line(sector)) % 4;
    end
    return OWNER_AGENT;
  endfunction

  function automatic bit [31:0] owned_mask(sector_t sector, int owner);
    bit [31:0] mask;
    mask = '0;
    for (int b = 0; b < SECTOR_BYTES; b++) begin
      if (owner_of(sector, b) == owner) begin
        mask[b] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic bit [7:0] initial_byte(sector_t sector, int byte_index);
    bit [31:0] hash;
    hash = mix32({sector, 5'b0} + 64'(byte_index) + 64'h5A5A_0000_0000);
    return hash[7:0];
  endfunction

  function automatic bit [255:0] initial_data(sector_t sector);
    bit [255:0] data;
    for (int b = 0; b < SECTOR_BYTES; b++) begin
      data[8*b +: 8] = initial_byte(sector, b);
    end
    return data;
  endfunction

  // ===========================================================================
  // Random source
  // ===========================================================================

  // Own generator, so that every simulator draws the same traffic for a seed
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [255:0] data256();
      bit [255:0] data;
      for (int w = 0; w < 8; w++) begin
        data[32*w +: 32] = next();
      end
      return data;
    endfunction
  endclass

  // ===========================================================================
  // Client requests
  // ===========================================================================

  class Request;
    int         op;
    bit [39:0]  addr;
    bit [255:0] data;
    bit [31:0]  mask;
    bit         policy;
    int         gap;
    int         id;
    bit         id_given;
    real        t_accept;
    real        t_response;
    bit [255:0] rdata;
    longint     cycle_accept;
    int         epoch;
    int         fabric_resets;
    int         read_errors;
    int         write_errors;
    bit         accepted;
    bit         done;
    bit         error;
    int         latency;
    // A store of another client to an owner's bytes, entered in the
    // reference model as the owner's when it is accepted (pinned cases)
    bit         owner_entry;

    function new(int op_value, bit [39:0] addr_value);
      op            = op_value;
      addr          = addr_value;
      data          = '0;
      mask          = '0;
      policy        = 1'b0;
      gap           = 0;
      id            = 0;
      id_given      = 1'b0;
      t_accept      = 0.0;
      t_response    = 0.0;
      rdata         = '0;
      cycle_accept  = 0;
      epoch         = 0;
      fabric_resets = 0;
      read_errors   = 0;
      write_errors  = 0;
      accepted      = 1'b0;
      done          = 1'b0;
      error         = 1'b0;
      latency       = 0;
      owner_entry   = 1'b0;
    endfunction
  endclass

  // One write to a watched sector as the design sends it, with its data and
  // the time of its Comp (pinned cases of the bench)
  class WatchedWrite;
    sector_t    sector;
    int         txnid;
    bit [31:0]  enables;
    bit [255:0] data;
    bit         has_data;
    real        t_request;
    real        t_comp;
  endclass

  bit          watched_sectors[sector_t];
  WatchedWrite watched_writes[$];
  WatchedWrite watched_open[int];

  // Per-client request queue and counters
  class ClientState;
    Request     queue[$];
    Request     outstanding[$];
    Request     presenting;
    longint     accepted_bytes;
    longint     accepted;
    longint     responses;
    int         max_latency;
    int         last_latency;
    int         rsp_ready_percent;

    function new();
      presenting        = null;
      accepted_bytes    = 0;
      accepted          = 0;
      responses         = 0;
      max_latency       = 0;
      last_latency      = 0;
      rsp_ready_percent = 100;
    endfunction
  endclass

  // ===========================================================================
  // Bench-wide state
  // ===========================================================================

  ClientState clients[NUM_CLIENTS];

  int     errors              = 0;
  bit     verbose             = 1'b0;
  real    gpu_period_ns       = 0.7407;
  real    fabric_period_ns    = 1.0;
  longint gpu_cycle           = 0;
  longint fabric_cycle        = 0;

  // Resets taken while the slices are on open a new epoch: data that was not
  // yet in the fabric may be lost, so its later reads are judged loosely.
  int     epoch               = 0;
  int     fabric_resets       = 0;
  int     gpu_resets          = 0;
  int     read_errors         = 0;
  int     write_errors        = 0;
  real    last_read_error_ns  = -1.0e6;
  real    last_write_error_ns = -1.0e6;
  real    fabric_reset_end_ns = -1.0e6;
  bit     started             = 1'b0;
  bit     slices_off          = 1'b0;
  real    off_since_ns        = FOREVER_NS;
  real    power_up_ns         = -1.0e6;
  bit     power_sequence      = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("[%0.3f ns] %s", $realtime, message);
    end
  endfunction

  function automatic void init_clients();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      clients[c] = new();
    end
  endfunction

  function automatic void push(int client, Request request);
    clients[client].queue.push_back(request);
  endfunction

  function automatic int pending(int client);
    return clients[client].queue.size() + clients[client].outstanding.size() + (clients[client].presenting != null ? 1 : 0);
  endfunction

  function automatic int all_pending();
    int total;
    total = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      total += pending(c);
    end
    return total;
  endfunction

endpackage
