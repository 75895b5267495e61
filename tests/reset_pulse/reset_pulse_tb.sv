// =============================================================================
// reset_pulse_tb.sv : short GPU reset pulses at the client synchronizers
// =============================================================================

`timescale 1ns/1ps

// First stage of client 0's reset synchronizer, unless given
`ifndef CLIENT0_STAGE1
`define CLIENT0_STAGE1 dut.g_client_reset[0].u_port_reset.u_sync.stage1
`endif

module reset_pulse_tb;

    localparam real GPU_PERIOD    = 0.7407;
    localparam real FABRIC_PERIOD = 1.0;
    localparam int  CLIENTS       = 4;
    localparam int  STORES        = 32;
    localparam int  LIMIT_CYCLES  = 2000;

    // =========================================================================
    // Clocks and ports
    // =========================================================================

    logic clk_gpu      = 1'b0;
    logic clk_fabric   = 1'b0;
    logic rst_gpu_n    = 1'b0;
    logic rst_fabric_n = 1'b0;

    always #(GPU_PERIOD / 2.0) clk_gpu = ~clk_gpu;

    initial begin
        #0.217;
        forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
    end

    logic         req_valid [CLIENTS];
    logic         req_ready [CLIENTS];
    logic [1:0]   req_op    [CLIENTS];
    logic [39:0]  req_addr  [CLIENTS];
    logic [255:0] req_wdata [CLIENTS];
    logic [5:0]   req_id    [CLIENTS];
    logic         rsp_valid [CLIENTS];
    logic [255:0] rsp_rdata [CLIENTS];
    logic [5:0]   rsp_id    [CLIENTS];
    logic [1:0]   rsp_op    [CLIENTS];
    logic         rsp_error [CLIENTS];

    logic         txreq_flitv;
    logic [51:0]  txreq_flit;
    logic         txreq_lcrdv = 1'b0;
    logic         txdat_flitv;
    logic         txdat_lcrdv = 1'b0;
    logic         txrsp_flitv;
    logic         txrsp_lcrdv = 1'b0;

`define CLIENT_PORTS(n) \
        .client``n``_req_valid  (req_valid[n]), \
        .client``n``_req_ready  (req_ready[n]), \
        .client``n``_req_op     (req_op[n]),    \
        .client``n``_req_addr   (req_addr[n]),  \
        .client``n``_req_wdata  (req_wdata[n]), \
        .client``n``_req_wmask  ({32{1'b1}}),   \
        .client``n``_req_policy (1'b0),         \
        .client``n``_req_id     (req_id[n]),    \
        .client``n``_rsp_valid  (rsp_valid[n]), \
        .client``n``_rsp_ready  (1'b1),         \
        .client``n``_rsp_rdata  (rsp_rdata[n]), \
        .client``n``_rsp_id     (rsp_id[n]),    \
        .client``n``_rsp_op     (rsp_op[n]),    \
        .client``n``_rsp_error  (rsp_error[n]),

    siargao_l2 dut (
        .clk_gpu            (clk_gpu),
        .rst_gpu_n          (rst_gpu_n),
        .clk_fabric         (clk_fabric),
        .rst_fabric_n       (rst_fabric_n),
        `CLIENT_PORTS(0)
        `CLIENT_PORTS(1)
        `CLIENT_PORTS(2)
        `CLIENT_PORTS(3)
        .fabric_txreq_flitv (txreq_flitv),
        .fabric_txreq_flit  (txreq_flit),
        .fabric_txreq_lcrdv (txreq_lcrdv),
        .fabric_txdat_flitv (txdat_flitv),
        .fabric_txdat_flit  (),
        .fabric_txdat_lcrdv (txdat_lcrdv),
        .fabric_txrsp_flitv (txrsp_flitv),
        .fabric_txrsp_flit  (),
        .fabric_txrsp_lcrdv (txrsp_lcrdv),
        .fabric_rxreq_flitv (1'b0),
        .fabric_rxreq_flit  (20'b0),
        .fabric_rxreq_lcrdv (),
        .fabric_rxrsp_flitv (1'b0),
        .fabric_rxrsp_flit  (14'b0),
        .fabric_rxrsp_lcrdv (),
        .fabric_rxdat_flitv (1'b0),
        .fabric_rxdat_flit  (266'b0),
        .fabric_rxdat_lcrdv (),
        .fabric_rxsnp_flitv (1'b0),
        .fabric_rxsnp_flit  (52'b0),
        .fabric_rxsnp_lcrdv (),
        .pm_off_req         (1'b0),
        .pm_off_ack         (),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in_gpu        (4'b0),
        .scan_out_gpu       (),
        .scan_in_fabric     (2'b0),
        .scan_out_fabric    (),
        .scan_in_slice      (64'b0),
        .scan_out_slice     ()
    );

    // =========================================================================
    // Clients
    // =========================================================================

    // Store k of client c writes sector c of the line in slice k % 8 and set
    // k / 8, a full write-back store that allocates without a fill, so that
    // every later load of it hits.
    function automatic logic [39:0] store_addr(int client, int index);
        return {24'd1, 6'(index / 8), 3'(index % 8), 2'(client), 5'd0};
    endfunction

    function automatic logic [255:0] store_data(int client, int index, int round);
        return {8{8'(round), 8'(client), 8'(index), 8'hA5}};
    endfunction

    int  round;
    int  sent      [CLIENTS];
    bit  storing;
    bit  loading;
    int  accepted  [CLIENTS][STORES];
    bit  answered  [CLIENTS][STORES];
    int  failures;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20) begin
            $display("RESET PULSE: %s at %0.3f ns", message, $realtime);
        end
    endfunction

    // Stores back to back, then a load of every accepted store
    always @(posedge clk_gpu) begin
        for (int c = 0; c < CLIENTS; c++) begin
            if (req_valid[c] && req_ready[c]) begin
                if (storing) begin
                    accepted[c][sent[c]] = round;
                end
                sent[c]++;
            end
            if (rsp_valid[c]) begin
                if (rsp_op[c] != 2'd0 || rsp_error[c] || rsp_id[c] >= STORES || !loading) begin
                    fail($sformatf("client %0d response op %0d id %0d error %0d that no load asked for", c, rsp_op[c], rsp_id[c],
                                   rsp_error[c]));
                end else if (rsp_rdata[c] !== store_data(c, rsp_id[c], accepted[c][rsp_id[c]])) begin
                    fail($sformatf("client %0d load of %h returned %h, not its store", c, store_addr(c, rsp_id[c]),
                                   rsp_rdata[c][31:0]));
                end else begin
                    answered[c][rsp_id[c]] = 1'b1;
                end
            end
        end

        for (int c = 0; c < CLIENTS; c++) begin
            while (loading && sent[c] < STORES && accepted[c][sent[c]] < 0) begin
                sent[c]++;
            end
            req_valid[c] <= (storing || loading) && sent[c] < STORES;
            req_op[c]    <= loading ? 2'd0 : 2'd1;
            req_addr[c]  <= store_addr(c, sent[c]);
            req_wdata[c] <= store_data(c, sent[c], round);
            req_id[c]    <= 6'(sent[c]);
        end
    end

    // =========================================================================
    // Checks at each GPU edge
    // =========================================================================

    // From the pin's fall, no port takes a transfer at an edge until every
    // edge at which the GPU domain's reset acts has passed
    bit  watch_pulse;
    bit  watching;
    bit  reset_seen;
    int  reset_edges;
    int  window_edges;

    always @(negedge rst_gpu_n) begin
        if (storing && watch_pulse) begin
            watching = 1'b1;
        end
    end

    always @(posedge clk_gpu) begin
        if (watching && reset_seen && dut.gpu_rst_n === 1'b1) begin
            watching = 1'b0;
        end
        if (storing && dut.gpu_rst_n !== 1'b1) begin
            reset_seen = 1'b1;
            reset_edges++;
        end
        if (watching) begin
            window_edges++;
            for (int c = 0; c < CLIENTS; c++) begin
                if (req_valid[c] && req_ready[c] !== 1'b0) begin
                    fail($sformatf("client %0d port took a transfer at edge %0d after rst_gpu_n fell, before the GPU reset had acted (req_ready %b)",
                                   c, window_edges, req_ready[c]));
                end
            end
        end
    end

    // Client 0's first stage misses the pin at the next GPU edge
    task automatic hold_stage1();
        force `CLIENT0_STAGE1 = 1'b1;
    endtask

    task automatic free_stage1();
        release `CLIENT0_STAGE1;
    endtask

    // =========================================================================
    // Cases
    // =========================================================================

    task automatic start_stores(int number, bit watch);
        round       = number;
        watch_pulse = watch;
        for (int c = 0; c < CLIENTS; c++) begin
            sent[c] = 0;
            for (int k = 0; k < STORES; k++) begin
                accepted[c][k] = -1;
                answered[c][k] = 1'b0;
            end
        end
        reset_seen   = 1'b0;
        reset_edges  = 0;
        window_edges = 0;
        storing      = 1'b1;
        repeat (8) @(posedge clk_gpu);
    endtask

    // Any reset that the pulse caused has acted within the first cycles
    task automatic finish_stores();
        int waited;
        waited = 0;
        while (waited < LIMIT_CYCLES
               && (waited < 20 || sent[0] < STORES || sent[1] < STORES || sent[2] < STORES || sent[3] < STORES)) begin
            @(posedge clk_gpu);
            waited++;
        end
        storing = 1'b0;
        @(posedge clk_gpu);
        if (waited >= LIMIT_CYCLES) begin
            fail($sformatf("stores of round %0d not all taken within %0d cycles", round, LIMIT_CYCLES));
        end
        if (watching) begin
            fail("the GPU reset did not end");
            watching = 1'b0;
        end
    endtask

    // Pin low from 0.2 ns before a GPU edge to 0.2 ns after it
    task automatic short_pulse(bit miss_first);
        @(posedge clk_gpu);
        #(GPU_PERIOD - 0.2);
        rst_gpu_n = 1'b0;
        if (miss_first) begin
            hold_stage1();
        end
        @(posedge clk_gpu);
        #0.2;
        rst_gpu_n = 1'b1;
        if (miss_first) begin
            free_stage1();
        end
    endtask

    // Pin low over two GPU edges, client 0's first stage high at the first
    task automatic late_pulse();
        @(posedge clk_gpu);
        #(GPU_PERIOD - 0.2);
        rst_gpu_n = 1'b0;
        hold_stage1();
        @(posedge clk_gpu);
        #0.2;
        free_stage1();
        @(posedge clk_gpu);
        #0.2;
        rst_gpu_n = 1'b1;
    endtask

    // Every accepted store is read back with its data
    task automatic read_back();
        int waited;
        int missing;
        for (int c = 0; c < CLIENTS; c++) begin
            sent[c] = 0;
        end
        loading = 1'b1;
        waited  = 0;
        missing = 1;
        while (waited < LIMIT_CYCLES && missing > 0) begin
            @(posedge clk_gpu);
            waited++;
            missing = 0;
            for (int c = 0; c < CLIENTS; c++) begin
                for (int k = 0; k < STORES; k++) begin
                    if (accepted[c][k] >= 0 && !answered[c][k]) begin
                        missing++;
                    end
                end
            end
        end
        loading = 1'b0;
        if (missing > 0) begin
            fail($sformatf("%0d accepted stores of round %0d not read back within %0d cycles", missing, round, LIMIT_CYCLES));
        end
    endtask

    int taken;
    int served;

    task automatic count_stores(output int total_taken, output int total_served);
        total_taken  = 0;
        total_served = 0;
        for (int c = 0; c < CLIENTS; c++) begin
            for (int k = 0; k < STORES; k++) begin
                if (accepted[c][k] >= 0) begin
                    total_taken++;
                end
                if (answered[c][k]) begin
                    total_served++;
                end
            end
        end
    endtask

    // A request that misses would go to the fabric
    always @(posedge clk_fabric) begin
        if (txreq_flitv === 1'b1 || txdat_flitv === 1'b1) begin
            fail($sformatf("request %h sent to the fabric, so a stored sector was lost", txreq_flit));
        end
    end

    initial begin
        failures    = 0;
        storing     = 1'b0;
        loading     = 1'b0;
        watching    = 1'b0;
        watch_pulse = 1'b0;
        round       = 0;
        for (int c = 0; c < CLIENTS; c++) begin
            sent[c]      = STORES;
            req_valid[c] = 1'b0;
        end

        // Both domains out of reset, and request credits at the link
        repeat (10) @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b1;
        repeat (3) @(posedge clk_gpu);
        #0.2;
        rst_gpu_n = 1'b1;
        repeat (15) begin
            @(posedge clk_fabric);
            txreq_lcrdv <= 1'b1;
            txdat_lcrdv <= 1'b1;
        end
        @(posedge clk_fabric);
        txreq_lcrdv <= 1'b0;
        txdat_lcrdv <= 1'b0;
        repeat (120) @(posedge clk_gpu);

        // A pulse that client 0 misses resets nothing
        start_stores(1, 1'b0);
        short_pulse(1'b1);
        finish_stores();
        if (reset_seen) begin
            fail($sformatf("a pulse that client 0 missed reset the GPU domain for %0d edges", reset_edges));
        end
        read_back();
        count_stores(taken, served);
        $display("RESET PULSE: pulse missed by client 0, reset for %0d edges, %0d stores taken, %0d read back with their data",
                 reset_edges, taken, served);

        // A pulse that every client catches
        start_stores(2, 1'b1);
        short_pulse(1'b0);
        finish_stores();
        if (!reset_seen) begin
            fail("a pulse that every client caught did not reset the GPU domain");
        end
        $display("RESET PULSE: pulse caught by every client, reset for %0d edges, %0d edges checked from the pin's fall",
                 reset_edges, window_edges);

        // A pulse that client 0 catches one edge late
        start_stores(3, 1'b1);
        late_pulse();
        finish_stores();
        if (!reset_seen) begin
            fail("a pulse that client 0 caught one edge late did not reset the GPU domain");
        end
        $display("RESET PULSE: pulse caught late by client 0, reset for %0d edges, %0d edges checked from the pin's fall",
                 reset_edges, window_edges);

        if (failures == 0) begin
            $display("RESET PULSE PASS");
        end else begin
            $fatal(1, "RESET PULSE FAIL: %0d errors", failures);
        end
        $finish;
    end

endmodule
