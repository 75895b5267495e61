// =============================================================================
// top_reset_tb.v : no unknown top control output after each reset
// =============================================================================
// Both resets are applied together, then the GPU reset alone and the fabric
// reset alone. Checks run at every falling edge of either clock from the end
// of the first reset on, through the later resets too, since the raw reset
// pins hold the handshake outputs. Data inputs are held unknown throughout.

`timescale 1ns/1ps

module top_reset_tb;

    localparam RESET_CYCLES = 20;
    localparam CHECK_CYCLES = 300;

    reg                  clk_gpu;
    reg                  clk_fabric;
    reg                  rst_gpu_n;
    reg                  rst_fabric_n;

    wire    [3:0]        req_ready;
    wire    [3:0]        rsp_valid;
    wire                 txreq_flitv;
    wire                 txdat_flitv;
    wire                 txrsp_flitv;
    wire                 rxreq_lcrdv;
    wire                 rxrsp_lcrdv;
    wire                 rxdat_lcrdv;
    wire                 rxsnp_lcrdv;
    wire                 pm_off_ack;

    integer              checks;
    integer              failures;
    reg                  checking;
    reg     [8*16-1:0]   phase;

    // GPU clock at 1.35 GHz, fabric clock at 1.0 GHz
    initial begin
        clk_gpu = 1'b0;
        forever begin
            #0.3704 clk_gpu = ~clk_gpu;
        end
    end

    initial begin
        clk_fabric = 1'b0;
        forever begin
            #0.5 clk_fabric = ~clk_fabric;
        end
    end

    // Netlists carry no parameters, so the top is built at its default size
    siargao_l2 dut (
        .clk_gpu            (clk_gpu),
        .rst_gpu_n          (rst_gpu_n),
        .clk_fabric         (clk_fabric),
        .rst_fabric_n       (rst_fabric_n),

        .client0_req_valid  (1'b0),
        .client0_req_ready  (req_ready[0]),
        .client0_req_op     (2'bxx),
        .client0_req_addr   ({40{1'bx}}),
        .client0_req_wdata  ({256{1'bx}}),
        .client0_req_wmask  ({32{1'bx}}),
        .client0_req_policy (1'bx),
        .client0_req_id     ({6{1'bx}}),
        .client0_rsp_valid  (rsp_valid[0]),
        .client0_rsp_ready  (1'b1),
        .client0_rsp_rdata  (),
        .client0_rsp_id     (),
        .client0_rsp_op     (),
        .client0_rsp_error  (),

        .client1_req_valid  (1'b0),
        .client1_req_ready  (req_ready[1]),
        .client1_req_op     (2'bxx),
        .client1_req_addr   ({40{1'bx}}),
        .client1_req_wdata  ({256{1'bx}}),
        .client1_req_wmask  ({32{1'bx}}),
        .client1_req_policy (1'bx),
        .client1_req_id     ({6{1'bx}}),
        .client1_rsp_valid  (rsp_valid[1]),
        .client1_rsp_ready  (1'b1),
        .client1_rsp_rdata  (),
        .client1_rsp_id     (),
        .client1_rsp_op     (),
        .client1_rsp_error  (),

        .client2_req_valid  (1'b0),
        .client2_req_ready  (req_ready[2]),
        .client2_req_op     (2'bxx),
        .client2_req_addr   ({40{1'bx}}),
        .client2_req_wdata  ({256{1'bx}}),
        .client2_req_wmask  ({32{1'bx}}),
        .client2_req_policy (1'bx),
        .client2_req_id     ({6{1'bx}}),
        .client2_rsp_valid  (rsp_valid[2]),
        .client2_rsp_ready  (1'b1),
        .client2_rsp_rdata  (),
        .client2_rsp_id     (),
        .client2_rsp_op     (),
        .client2_rsp_error  (),

        .client3_req_valid  (1'b0),
        .client3_req_ready  (req_ready[3]),
        .client3_req_op     (2'bxx),
        .client3_req_addr   ({40{1'bx}}),
        .client3_req_wdata  ({256{1'bx}}),
        .client3_req_wmask  ({32{1'bx}}),
        .client3_req_policy (1'bx),
        .client3_req_id     ({6{1'bx}}),
        .client3_rsp_valid  (rsp_valid[3]),
        .client3_rsp_ready  (1'b1),
        .client3_rsp_rdata  (),
        .client3_rsp_id     (),
        .client3_rsp_op     (),
        .client3_rsp_error  (),

        .fabric_txreq_flitv (txreq_flitv),
        .fabric_txreq_flit  (),
        .fabric_txreq_lcrdv (1'b0),
        .fabric_txdat_flitv (txdat_flitv),
        .fabric_txdat_flit  (),
        .fabric_txdat_lcrdv (1'b0),
        .fabric_txrsp_flitv (txrsp_flitv),
        .fabric_txrsp_flit  (),
        .fabric_txrsp_lcrdv (1'b0),

        .fabric_rxreq_flitv (1'b0),
        .fabric_rxreq_flit  ({20{1'bx}}),
        .fabric_rxreq_lcrdv (rxreq_lcrdv),
        .fabric_rxrsp_flitv (1'b0),
        .fabric_rxrsp_flit  ({14{1'bx}}),
        .fabric_rxrsp_lcrdv (rxrsp_lcrdv),
        .fabric_rxdat_flitv (1'b0),
        .fabric_rxdat_flit  ({266{1'bx}}),
        .fabric_rxdat_lcrdv (rxdat_lcrdv),
        .fabric_rxsnp_flitv (1'b0),
        .fabric_rxsnp_flit  ({52{1'bx}}),
        .fabric_rxsnp_lcrdv (rxsnp_lcrdv),

        .pm_off_req         (1'b0),
        .pm_off_ack         (pm_off_ack),

        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in_gpu        (4'b0),
        .scan_out_gpu       (),
        .scan_in_fabric     (2'b0),
        .scan_out_fabric    (),
        .scan_in_slice      (64'b0),
        .scan_out_slice     ()
    );

    // -------------------------------------------------------------------------
    // Check
    // -------------------------------------------------------------------------

    task check_known;
        input [8*24-1:0] name;
        input            value;
        begin
            checks = checks + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                failures = failures + 1;
                if (failures <= 20) begin
                    $display("RESET XCHECK: %0s is %b at %0.3f ns (%0s)", name, value, $realtime, phase);
                end
            end
        end
    endtask

    task check_outputs;
        begin
            check_known("client0_req_ready",  req_ready[0]);
            check_known("client1_req_ready",  req_ready[1]);
            check_known("client2_req_ready",  req_ready[2]);
            check_known("client3_req_ready",  req_ready[3]);
            check_known("client0_rsp_valid",  rsp_valid[0]);
            check_known("client1_rsp_valid",  rsp_valid[1]);
            check_known("client2_rsp_valid",  rsp_valid[2]);
            check_known("client3_rsp_valid",  rsp_valid[3]);
            check_known("fabric_txreq_flitv", txreq_flitv);
            check_known("fabric_txdat_flitv", txdat_flitv);
            check_known("fabric_txrsp_flitv", txrsp_flitv);
            check_known("fabric_rxreq_lcrdv", rxreq_lcrdv);
            check_known("fabric_rxrsp_lcrdv", rxrsp_lcrdv);
            check_known("fabric_rxdat_lcrdv", rxdat_lcrdv);
            check_known("fabric_rxsnp_lcrdv", rxsnp_lcrdv);
            check_known("pm_off_ack",         pm_off_ack);
        end
    endtask

    always @(negedge clk_gpu) begin
        if (checking) begin
            check_outputs;
        end
    end

    always @(negedge clk_fabric) begin
        if (checking) begin
            check_outputs;
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        rst_gpu_n    = 1'b0;
        rst_fabric_n = 1'b0;
        checking     = 1'b0;
        checks       = 0;
        failures     = 0;

        // Both resets
        phase = "both resets";
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b1;
        @(posedge clk_gpu);
        #0.1;
        rst_gpu_n = 1'b1;
        checking  = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_gpu);

        // GPU reset alone
        phase = "GPU reset";
        #0.1;
        rst_gpu_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_gpu);
        #0.1;
        rst_gpu_n = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_gpu);

        // Fabric reset alone
        phase = "fabric reset";
        #0.1;
        rst_fabric_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_gpu);
        @(negedge clk_gpu);
        checking = 1'b0;

        if (failures != 0) begin
            $error("RESET XCHECK FAIL: %0d of %0d checks found an unknown control output", failures, checks);
        end else begin
            $display("RESET XCHECK PASS: top control outputs known in %0d checks; req_ready %b, pm_off_ack %b at the end",
                     checks, req_ready, pm_off_ack);
        end
        $finish;
    end

endmodule
