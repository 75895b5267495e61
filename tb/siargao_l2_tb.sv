// =============================================================================
// siargao_l2_tb.sv : self-checking top-level testbench
// =============================================================================

`define CLIENT_PORTS(n) \
  .client``n``_req_valid  (req_valid[n]),  \
  .client``n``_req_ready  (req_ready[n]),  \
  .client``n``_req_op     (req_op[n]),     \
  .client``n``_req_addr   (req_addr[n]),   \
  .client``n``_req_wdata  (req_wdata[n]),  \
  .client``n``_req_wmask  (req_wmask[n]),  \
  .client``n``_req_policy (req_policy[n]), \
  .client``n``_req_id     (req_id[n]),     \
  .client``n``_rsp_valid  (rsp_valid[n]),  \
  .client``n``_rsp_ready  (rsp_ready[n]),  \
  .client``n``_rsp_rdata  (rsp_rdata[n]),  \
  .client``n``_rsp_id     (rsp_id[n]),     \
  .client``n``_rsp_op     (rsp_op[n]),     \
  .client``n``_rsp_error  (rsp_error[n]),

module siargao_l2_tb;

  import l2_tb_pkg::*;
  import l2_ref_model_pkg::*;
  import l2_fabric_pkg::*;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  logic clk_gpu      = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_gpu_n    = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic         req_valid  [NUM_CLIENTS];
  logic         req_ready  [NUM_CLIENTS];
  logic [1:0]   req_op     [NUM_CLIENTS];
  logic [39:0]  req_addr   [NUM_CLIENTS];
  logic [255:0] req_wdata  [NUM_CLIENTS];
  logic [31:0]  req_wmask  [NUM_CLIENTS];
  logic         req_policy [NUM_CLIENTS];
  logic [5:0]   req_id     [NUM_CLIENTS];
  logic         rsp_valid  [NUM_CLIENTS];
  logic         rsp_ready  [NUM_CLIENTS];
  logic [255:0] rsp_rdata  [NUM_CLIENTS];
  logic [5:0]   rsp_id     [NUM_CLIENTS];
  logic [1:0]   rsp_op     [NUM_CLIENTS];
  logic         rsp_error  [NUM_CLIENTS];

  logic         txreq_flitv;
  logic [51:0]  txreq_flit;
  logic         txreq_lcrdv;
  logic         txdat_flitv;
  logic [296:0] txdat_flit;
  logic         txdat_lcrdv;
  logic         txrsp_flitv;
  logic [13:0]  txrsp_flit;
  logic         txrsp_lcrdv;
  logic         rxreq_flitv;
  logic [19:0]  rxreq_flit;
  logic         rxreq_lcrdv;
  logic         rxrsp_flitv;
  logic [13:0]  rxrsp_flit;
  logic         rxrsp_lcrdv;
  logic         rxdat_flitv;
  logic [265:0] rxdat_flit;
  logic         rxdat_lcrdv;
  logic         rxsnp_flitv;
  logic [51:0]  rxsnp_flit;
  logic         rxsnp_lcrdv;

  logic         pm_off_req;
  logic         pm_off_ack;

  logic [3:0]   scan_out_gpu;
  logic [1:0]   scan_out_fabric;
  logic [NUM_SLICES*8-1:0] scan_out_slice;

  real gpu_half_ns    = 0.37035;
  real fabric_half_ns = 0.5;
  bit  clocks_on      = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(gpu_half_ns) clk_gpu = ~clk_gpu;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.217);
    forever begin
      #(fabric_half_ns) clk_fabric = ~clk_fabric;
    end
  end

  always @(negedge clk_gpu) begin
    gpu_cycle++;
  end

  always @(negedge clk_fabric) begin
    fabric_cycle++;
  end

  // Rising edges as simulated, for cases that place an event between them
  real gpu_edge_ns           = 0.0;
  real gpu_edge_period_ns    = 0.0;
  real fabric_edge_ns        = 0.0;
  real fabric_edge_period_ns = 0.0;

  always @(posedge clk_gpu) begin
    gpu_edge_period_ns = $realtime - gpu_edge_ns;
    gpu_edge_ns        = $realtime;
  end

  always @(posedge clk_fabric) begin
    fabric_edge_period_ns = $realtime - fabric_edge_ns;
    fabric_edge_ns        = $realtime;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  // The slice count is passed only where the bench runs at another count
  // than the design's default: the synthesized and mutated forms of the
  // design have no parameters.
`ifdef L2_TB_SLICES_GIVEN
  siargao_l2 #(
    .NUM_SLICES           (NUM_SLICES)
  ) dut (
`else
  siargao_l2 dut (
`endif
    .clk_gpu              (clk_gpu),
    .rst_gpu_n            (rst_gpu_n),
    .clk_fabric           (clk_fabric),
    .rst_fabric_n         (rst_fabric_n),
    `CLIENT_PORTS(0)
    `CLIENT_PORTS(1)
    `CLIENT_PORTS(2)
    `CLIENT_PORTS(3)
    .fabric_txreq_flitv   (txreq_flitv),
    .fabric_txreq_flit    (txreq_flit),
    .fabric_txreq_lcrdv   (txreq_lcrdv),
    .fabric_txdat_flitv   (txdat_flitv),
    .fabric_txdat_flit    (txdat_flit),
    .fabric_txdat_lcrdv   (txdat_lcrdv),
    .fabric_txrsp_flitv   (txrsp_flitv),
    .fabric_txrsp_flit    (txrsp_flit),
    .fabric_txrsp_lcrdv   (txrsp_lcrdv),
    .fabric_rxreq_flitv   (rxreq_flitv),
    .fabric_rxreq_flit    (rxreq_flit),
    .fabric_rxreq_lcrdv   (rxreq_lcrdv),
    .fabric_rxrsp_flitv   (rxrsp_flitv),
    .fabric_rxrsp_flit    (rxrsp_flit),
    .fabric_rxrsp_lcrdv   (rxrsp_lcrdv),
    .fabric_rxdat_flitv   (rxdat_flitv),
    .fabric_rxdat_flit    (rxdat_flit),
    .fabric_rxdat_lcrdv   (rxdat_lcrdv),
    .fabric_rxsnp_flitv   (rxsnp_flitv),
    .fabric_rxsnp_flit    (rxsnp_flit),
    .fabric_rxsnp_lcrdv   (rxsnp_lcrdv),
    .pm_off_req           (pm_off_req),
    .pm_off_ack           (pm_off_ack),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in_gpu          (4'b0),
    .scan_out_gpu         (scan_out_gpu),
    .scan_in_fabric       (2'b0),
    .scan_out_fabric      (scan_out_fabric),
    .scan_in_slice        ('0),
    .scan_out_slice       (scan_out_slice)
  );

  // ===========================================================================
  // Clients, fabric and power manager
  // ===========================================================================

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    l2_client_driver #(.CLIENT(c)) u_driver (
      .clk              (clk_gpu),
      .rst_pin_n        (rst_gpu_n),
      .fabric_rst_pin_n (rst_fabric_n),
      .req_valid        (req_valid[c]),
      .req_ready        (req_ready[c]),
      .req_op           (req_op[c]),
      .req_addr         (req_addr[c]),
      .req_wdata        (req_wdata[c]),
      .req_wmask        (req_wmask[c]),
      .req_policy       (req_policy[c]),
      .req_id           (req_id[c]),
      .rsp_valid        (rsp_valid[c]),
      .rsp_ready        (rsp_ready[c]),
      .rsp_rdata        (rsp_rdata[c]),
      .rsp_id           (rsp_id[c]),
      .rsp_op           (rsp_op[c]),
      .rsp_error        (rsp_error[c])
    );
  end

  l2_fabric_model u_fabric (
    .clk         (clk_fabric),
    .rst_pin_n     (rst_fabric_n),
    .gpu_rst_pin_n (rst_gpu_n),
    .txreq_flitv (txreq_flitv),
    .txreq_flit  (txreq_flit),
    .txreq_lcrdv (txreq_lcrdv),
    .txdat_flitv (txdat_flitv),
    .txdat_flit  (txdat_flit),
    .txdat_lcrdv (txdat_lcrdv),
    .txrsp_flitv (txrsp_flitv),
    .txrsp_flit  (txrsp_flit),
    .txrsp_lcrdv (txrsp_lcrdv),
    .rxreq_flitv (rxreq_flitv),
    .rxreq_flit  (rxreq_flit),
    .rxreq_lcrdv (rxreq_lcrdv),
    .rxrsp_flitv (rxrsp_flitv),
    .rxrsp_flit  (rxrsp_flit),
    .rxrsp_lcrdv (rxrsp_lcrdv),
    .rxdat_flitv (rxdat_flitv),
    .rxdat_flit  (rxdat_flit),
    .rxdat_lcrdv (rxdat_lcrdv),
    .rxsnp_flitv (rxsnp_flitv),
    .rxsnp_flit  (rxsnp_flit),
    .rxsnp_lcrdv (rxsnp_lcrdv),
    .pm_off_ack  (pm_off_ack)
  );

  l2_power_driver u_power (
    .clk        (clk_fabric),
    .rst_pin_n  (rst_fabric_n),
    .pm_off_req (pm_off_req),
    .pm_off_ack (pm_off_ack)
  );

  // ===========================================================================
  // Handshake outputs under a raw reset
  // ===========================================================================

  // Checked a few picoseconds after the pin falls, before any clock edge
  always @(negedge rst_gpu_n) begin
    if ($realtime > 0.0) begin
      #(0.005);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (req_ready[c] !== 1'b0 || rsp_valid[c] !== 1'b0) begin
          fail($sformatf("client %0d handshake outputs not forced low as rst_gpu_n falls", c));
        end
      end
    end
  end

  always @(negedge rst_fabric_n) begin
    if ($realtime > 0.0) begin
      #(0.005);
      if (txreq_flitv !== 1'b0 || txdat_flitv !== 1'b0 || txrsp_flitv !== 1'b0
          || rxreq_lcrdv !== 1'b0 || rxrsp_lcrdv !== 1'b0 || rxdat_lcrdv !== 1'b0 || rxsnp_lcrdv !== 1'b0) begin
        fail("fabric flitv or lcrdv not forced low as rst_fabric_n falls");
      end
      if (started && pm_off_ack !== 1'b0 && !slices_off) begin
        fail("pm_off_ack not forced low as rst_fabric_n falls with the slices on");
      end
    end
  end

  // Off state survives any reset
  always @(negedge pm_off_ack) begin
    if (pm_off_req && slices_off) begin
      fail("pm_off_ack fell while pm_off_req is high");
    end
  end

  // No port open while off is both asked for and acknowledged
  bit open_while_off[NUM_CLIENTS];

  always @(posedge clk_gpu) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (!(started && pm_off_req && pm_off_ack)) begin
        open_while_off[c] = 1'b0;
      end else if (req_ready[c] === 1'b1 && !open_while_off[c]) begin
        open_while_off[c] = 1'b1;
        fail($sformatf("client %0d req_ready high while pm_off_req and pm_off_ack are high", c));
      end
    end
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================

  Random  random;
  string  test_name;
  int     seed;
  int     tag_base;
  int     tag_count;
  int     pool_sets[$];
  int     load_percent;
  int     store_percent;
  int     release_percent;
  int     reserved_percent;
  int     full_percent;
  int     write_through_percent;
  int     gap_percent;
  int     gap_max;
  real    watchdog_ns;
  real    run_limit_ns;

  function automatic void default_traffic();
    load_percent          = 45;
    store_percent         = 50;
    release_percent       = 4;
    reserved_percent      = 1;
    full_percent          = 40;
    write_through_percent = 30;
    gap_percent           = 30;
    gap_max               = 4;
  endfunction

  function automatic void set_pool(int base, int count, int sets);
    tag_base  = base;
    tag_count = count;
    pool_sets.delete();
    for (int i = 0; i < sets; i++) begin
      pool_sets.push_back((i * 23 + base * 7) % NUM_SETS);
    end
    agent_lines.delete();
    snoop_lines.delete();
    for (int t = 0; t < count; t++) begin
      foreach (pool_sets[i]) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          line_t line;
          line = line_of_sector(sector_of(make_addr(base + t, pool_sets[i], s, 0)));
          snoop_lines.push_back(line);
          if (line_kind(line) == KIND_MIX_AGENT || line_kind(line) == KIND_AGENT) begin
            agent_lines.push_back(line);
          end
        end
      end
    end
  endfunction

  function automatic sector_t pick_sector();
    return sector_of(make_addr(tag_base + random.range(0, tag_count - 1), pool_sets[random.range(0, pool_sets.size() - 1)],
                               random.range(0, NUM_SLICES - 1), random.range(0, 3)));
  endfunction

  function automatic bit [31:0] pick_mask(bit [31:0] owned);
    bit [31:0] mask;
    int        first;
    int        last;
    if (owned == '1 && random.chance(full_percent)) begin
      return '1;
    end
    case (random.range(0, 2))
      0: begin
        first = random.range(0, 31);
        last  = random.range(first, 31);
        mask  = '0;
        for (int b = first; b <= last; b++) begin
          mask[b] = 1'b1;
        end
      end
      1: mask = random.next();
      default: mask = 32'h1 << random.range(0, 31);
    endcase
    mask = mask & owned;
    if (mask == 0) begin
      mask = owned;
    end
    return mask;
  endfunction

  function automatic Request make_store(int client, sector_t sector, bit [31:0] mask, bit policy);
    Request    request;
    bit [39:0] addr;
    addr           = addr_of_sector(sector);
    request        = new(OP_STORE, addr);
    request.mask   = mask;
    request.data   = model.fresh_data(sector, mask, random);
    request.policy = policy;
    return request;
  endfunction

  function automatic Request make_load(sector_t sector);
    Request    request;
    bit [39:0] addr;
    addr    = addr_of_sector(sector);
    request = new(OP_LOAD, addr);
    request.policy = random.chance(write_through_percent);
    return request;
  endfunction

  function automatic Request make_release();
    Request    request;
    bit [39:0] addr;
    addr    = {random.next(), random.next()};
    request = new(OP_RELEASE, addr);
    return request;
  endfunction

  function automatic Request random_request(int client);
    Request    request;
    bit [39:0] addr;
    sector_t   sector;
    bit [31:0] owned;
    int        pick;
    pick = random.range(0, 99);
    if (pick < load_percent) begin
      request = make_load(pick_sector());
    end else if (pick < load_percent + store_percent) begin
      owned = 0;
      for (int tries = 0; tries < 40 && owned == 0; tries++) begin
        sector = pick_sector();
        owned  = owned_mask(sector, client);
      end
      if (owned == 0) begin
        request = make_load(sector);
      end else if (random.chance(1)) begin
        request = make_store(client, sector, '0, random.chance(write_through_percent));
      end else begin
        request = make_store(client, sector, pick_mask(owned), random.chance(write_through_percent));
      end
    end else if (pick < load_percent + store_percent + release_percent) begin
      request = make_release();
    end else begin
      addr    = addr_of_sector(pick_sector());
      request = new(OP_RESERVED, addr);
    end
    if (random.chance(gap_percent)) begin
      request.gap = random.range(1, gap_max);
    end
    return request;
  endfunction

  function automatic void random_traffic(int per_client);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int i = 0; i < per_client; i++) begin
        push(c, random_request(c));
      end
    end
  endfunction

  // A line owned by one client, found by trying tags from a start
  function automatic int owned_tag(int client, int slice, int set, int start);
    for (int t = start; t < start + 4096; t++) begin
      if (line_kind(line_of_sector(sector_of(make_addr(t, set, slice, 0)))) == client) begin
        return t;
      end
    end
    return start;
  endfunction

  function automatic int kind_tag(int kind, int slice, int set, int start);
    return owned_tag(kind, slice, set, start);
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic gpu_cycles(int count);
    repeat (count) @(posedge clk_gpu);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic wait_clients(int limit_cycles);
    int waited;
    waited = 0;
    while (all_pending() > 0 && waited < limit_cycles) begin
      @(posedge clk_gpu);
      waited++;
    end
    if (all_pending() > 0) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (pending(c) > 0) begin
          fail($sformatf("client %0d still has %0d requests queued and %0d unanswered after %0d cycles",
                         c, clients[c].queue.size(), clients[c].outstanding.size(), limit_cycles));
        end
      end
    end
  endtask

  task automatic wait_fabric_idle(int limit_cycles);
    int waited;
    waited = 0;
    while (!u_fabric.idle() && waited < limit_cycles) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (!u_fabric.idle()) begin
      fail($sformatf("fabric not idle after %0d cycles: %0d writes, %0d reads, %0d snoops outstanding",
                     limit_cycles, outstanding_writes, outstanding_reads, outstanding_snoops));
    end
  endtask

  // Every client releases, then fabric memory must hold every store
  task automatic settle();
    string message;
    wait_clients(40000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      push(c, make_release());
    end
    wait_clients(40000);
    knobs.agent_per_mille = 0;
    knobs.snoop_per_mille = 0;
    wait_fabric_idle(20000);
    if (!model.all_in_fabric(message)) begin
      fail(message);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_both();
    rst_gpu_n    = 1'b0;
    rst_fabric_n = 1'b0;
    gpu_cycles(8);
    #(0.13);
    rst_fabric_n = 1'b1;
    fabric_reset_end_ns = $realtime;
    gpu_cycles(3);
    #(0.21);
    rst_gpu_n = 1'b1;
    started   = 1'b1;
  endtask

  task automatic gpu_reset_pulse(int cycles);
    #(random.range(1, 600) * 0.001);
    gpu_reset_now(cycles);
  endtask

  task automatic gpu_reset_now(int cycles);
    rst_gpu_n = 1'b0;
    gpu_resets++;
    if (!slices_off) begin
      epoch++;
    end
    gpu_cycles(cycles);
    #(random.range(1, 600) * 0.001);
    rst_gpu_n = 1'b1;
  endtask

  // Pin low from before_ns ahead of the next rising edge of clk_gpu to
  // after_ns past it, so that exactly one edge sees it low
  task automatic gpu_reset_one_edge(real before_ns, real after_ns);
    @(posedge clk_gpu);
    #(gpu_period_ns - before_ns);
    rst_gpu_n = 1'b0;
    gpu_resets++;
    if (!slices_off) begin
      epoch++;
    end
    @(posedge clk_gpu);
    #(after_ns);
    rst_gpu_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    #(random.range(1, 900) * 0.001);
    fabric_reset_now(cycles);
  endtask

  task automatic fabric_reset_now(int cycles);
    rst_fabric_n = 1'b0;
    fabric_resets++;
    if (!slices_off) begin
      epoch++;
    end
    fabric_cycles(cycles);
    #(random.range(1, 900) * 0.001);
    rst_fabric_n = 1'b1;
    fabric_reset_end_ns = $realtime;

    // Writes issued until the GPU side sees the end of the reset still fail,
    // so stores accepted until then open no safe epoch.
    if (!slices_off) begin
      fork
        begin
          gpu_cycles(16);
          epoch++;
        end
      join_none
    end
  endtask

  // A load and a store of fresh sectors wait at every port as the reset ends
  function automatic void queue_first_accesses(int tag);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      int      store_tag;
      sector_t sector;
      Request  request;
      store_tag = owned_tag(c, c, 5, tag);
      sector    = sector_of(make_addr(store_tag, 5, c, c));
      clients[c].queue.push_front(make_load(sector));
      request = make_store(c, sector, '1, 1'b0);
      clients[c].queue.push_front(request);
      clients[c].queue.push_front(make_load(sector_of(make_addr(tag + 1, 9, 7 - c, c))));
    end
  endfunction

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  function automatic string overdue();
    if ($realtime > run_limit_ns) begin
      return $sformatf("run passed %0.0f ns", run_limit_ns);
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      foreach (clients[c].outstanding[i]) begin
        if ($realtime - clients[c].outstanding[i].t_accept > watchdog_ns) begin
          return $sformatf("client %0d request id %0d op %0d to %h unanswered since %0.3f ns",
                           c, clients[c].outstanding[i].id, clients[c].outstanding[i].op,
                           clients[c].outstanding[i].addr, clients[c].outstanding[i].t_accept);
        end
      end
    end
    if ($realtime - u_fabric.oldest_snoop() > watchdog_ns) begin
      return "a snoop is unanswered";
    end
    return "";
  endfunction

  initial begin
    string reason;
    wait (clocks_on);
    forever begin
      #(500.0);
      reason = overdue();
      if (reason != "") begin
        fail({"watchdog: ", reason});
        $finish;
      end
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================

  `include "l2_tb_cases.svh"
  `include "l2_tb_cases_drain.svh"
  `include "l2_tb_cases_reset.svh"
  `include "l2_tb_cases_contention.svh"
  `include "l2_tb_cases_review.svh"
  `include "l2_tb_cases_traffic.svh"
  `include "l2_tb_cases_held.svh"
  `include "l2_tb_cases_scope.svh"
  `include "l2_tb_cases_ports.svh"
  `include "l2_tb_cases_charges.svh"
  `include "l2_tb_cases_pinned.svh"
  `include "l2_tb_cases_mutants.svh"
  `include "l2_tb_tests.svh"

  initial begin
    bit [63:0] seed_bits;
    real       period;
    init_clients();
    default_traffic();
    test_name    = "random";
    seed         = 1;
    period       = 0.7407;
    watchdog_ns  = 30000.0;
    run_limit_ns = 400000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    if ($test$plusargs("verbose")) begin
      verbose = 1'b1;
    end
    gpu_period_ns    = period;
    fabric_period_ns = period / 0.7407;
    gpu_half_ns      = period / 2.0;
    fabric_half_ns   = fabric_period_ns / 2.0;
    seed_bits = 64'(seed) * 64'h1_0001 + 64'(test_name.len()) * 64'h77;
    foreach (test_name[i]) begin
      seed_bits = seed_bits * 64'd31 + 64'(test_name[i]);
    end
    random = new(seed_bits);
    u_fabric.reseed(seed_bits ^ 64'hF00D);
    set_pool(16, 6, 3);
    $display("test %s seed %0d slices %0d clk_gpu %0.4f ns clk_fabric %0.4f ns", test_name, seed, NUM_SLICES, gpu_period_ns, fabric_period_ns);
    clocks_on = 1'b1;
    reset_both();
    gpu_cycles(4);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "reset_gpu": test_reset_gpu();
      "reset_fabric": test_reset_fabric();
      "power":    test_power();
      "modes":    test_modes();
      "limits":   test_limits();
      "ordering": test_ordering();
      "random":   test_random();
      "return_client_turns": begin
        case_return_client_turns();
        settle();
      end
      "power_down_last_answer": begin
        case_power_down_last_answer(4);
        settle();
      end
      "release_entry_flags": begin
        case_release_entry_flags(14);
        // Every other entry of the table for one client each
        for (int e = 0; e < 32; e++) begin
          if (e != 14) begin
            case_release_entry_flags(e, e % NUM_CLIENTS, e % NUM_CLIENTS);
          end
        end
        settle();
      end
      "gpu_reset_drain_wait": begin
        case_gpu_reset_drain_wait();
        settle();
      end
      "drain_rate": begin
        case_drain_rate();
        settle();
      end
      "gpu_reset_read_link": begin
        case_gpu_reset_read_in_link();
        settle();
      end
      "poison": begin
        case_poison_flit();
        settle();
      end
      "top_address_bit": begin
        case_top_address_bit();
        settle();
      end
      "fabric_reset_glitch": begin
        case_fabric_reset_glitch(4);
        settle();
      end
      "held_responses": begin
        case_held_responses_snoops();
        case_held_responses_release();
        settle();
      end
      "release_error_owner": begin
        case_release_error_owner();
        settle();
      end
      "store_allocates_dirty_set": begin
        case_store_allocates_dirty_set();
        settle();
      end
      "load_stream": begin
        case_load_stream();
        settle();
      end
      "held_client_traffic": begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          case_held_client_traffic(s);
        end
        settle();
      end
      "held_all_clients": begin
        case_held_all_clients();
        settle();
      end
      "held_store": begin
        case_held_store(12);
        case_held_store(17);
        settle();
      end
      "held_load": begin
        case_held_load_release();
        settle();
      end
      "held_deferred": begin
        case_held_client_store(0);
        case_deferred_same_miss(0);
        case_drain_beside_deferred(0);
        case_held_fill_error(0, 1'b1);
        case_held_fill_error(0, 1'b0);
        settle();
      end
      "held_own_store": begin
        held_own_store_rounds();
        settle();
      end
      "held_fill_store": begin
        port_store_rounds();
        settle();
      end
      "held_own_release": begin
        held_own_release_rounds();
        settle();
      end
      "held_shared_id": begin
        held_shared_id_rounds();
        settle();
      end
      "mixed_rate": begin
        case_mixed_rate();
        load_store_streams();
        settle();
      end
      "release_scope": begin
        release_scope_rounds();
        case_overwritten_owner(3 % NUM_SLICES, 1'b0, 61000);
        case_overwritten_owner(NUM_SLICES - 4, 1'b1, 61200);
        settle();
      end
      "parked_load_failed_write": begin
        case_parked_load_failed_write(0);
        case_parked_load_failed_write(NUM_SLICES - 1);
        case_parked_load_fabric_reset(0, 10);
        case_parked_load_fabric_reset(NUM_SLICES - 1, 14);
        settle();
      end
      "stray_comps": begin
        case_stray_comps();
        settle();
      end
      "marker_before_start": begin
        case_marker_before_start();
        settle();
      end
      "pinned": begin
        pinned_rounds();
        settle();
      end
      "pinned_open": begin
        pinned_open_rounds();
        settle();
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    u_fabric.final_checks();
    $display("gpu cycles %0d fabric cycles %0d", gpu_cycle, fabric_cycle);
    $display("loads checked %0d, releases checked %0d, fabric writes %0d, reads %0d, snoops answered %0d (%0d in flight, %0d beside an ack)",
             model.loads_checked, model.releases_checked, model.fabric_writes, reads_seen, snoops_answered,
             in_flight_answers, same_cycle_snoops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
