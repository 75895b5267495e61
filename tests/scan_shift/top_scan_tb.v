// =============================================================================
// top_scan_tb.v : flush of every scan chain of the top netlist
// =============================================================================
// The slice netlists run inside the top, so that their chains pass the
// isolation clamps while the isolation flops shift like any other.

`timescale 1ns/1ps

module top_scan_tb;

    localparam GPU_CHAINS    = 4;
    localparam FABRIC_CHAINS = 2;
    localparam SLICE_CHAINS  = 64;
    localparam CHAINS        = GPU_CHAINS + FABRIC_CHAINS + SLICE_CHAINS;

    reg                clk_gpu;
    reg                clk_fabric;
    reg                scan_en;
    reg                scan_mode;
    reg  [CHAINS-1:0]  scan_in_flat;
    wire [CHAINS-1:0]  scan_out_flat;

    // Both shift clocks at 100 MHz, the fabric clock 2.5 ns behind
    initial begin
        clk_gpu = 1'b0;
        forever begin
            #5 clk_gpu = 1'b1;
            #5 clk_gpu = 1'b0;
        end
    end

    initial begin
        clk_fabric = 1'b0;
        #2.5;
        forever begin
            #5 clk_fabric = 1'b1;
            #5 clk_fabric = 1'b0;
        end
    end

    // Functional inputs rest at 0 in shift
    siargao_l2 dut (
        .clk_gpu            (clk_gpu),
        .rst_gpu_n          (1'b0),
        .clk_fabric         (clk_fabric),
        .rst_fabric_n       (1'b0),

        .client0_req_valid  (1'b0),
        .client0_req_ready  (),
        .client0_req_op     (2'b0),
        .client0_req_addr   (40'b0),
        .client0_req_wdata  (256'b0),
        .client0_req_wmask  (32'b0),
        .client0_req_policy (1'b0),
        .client0_req_id     (6'b0),
        .client0_rsp_valid  (),
        .client0_rsp_ready  (1'b0),
        .client0_rsp_rdata  (),
        .client0_rsp_id     (),
        .client0_rsp_op     (),
        .client0_rsp_error  (),

        .client1_req_valid  (1'b0),
        .client1_req_ready  (),
        .client1_req_op     (2'b0),
        .client1_req_addr   (40'b0),
        .client1_req_wdata  (256'b0),
        .client1_req_wmask  (32'b0),
        .client1_req_policy (1'b0),
        .client1_req_id     (6'b0),
        .client1_rsp_valid  (),
        .client1_rsp_ready  (1'b0),
        .client1_rsp_rdata  (),
        .client1_rsp_id     (),
        .client1_rsp_op     (),
        .client1_rsp_error  (),

        .client2_req_valid  (1'b0),
        .client2_req_ready  (),
        .client2_req_op     (2'b0),
        .client2_req_addr   (40'b0),
        .client2_req_wdata  (256'b0),
        .client2_req_wmask  (32'b0),
        .client2_req_policy (1'b0),
        .client2_req_id     (6'b0),
        .client2_rsp_valid  (),
        .client2_rsp_ready  (1'b0),
        .client2_rsp_rdata  (),
        .client2_rsp_id     (),
        .client2_rsp_op     (),
        .client2_rsp_error  (),

        .client3_req_valid  (1'b0),
        .client3_req_ready  (),
        .client3_req_op     (2'b0),
        .client3_req_addr   (40'b0),
        .client3_req_wdata  (256'b0),
        .client3_req_wmask  (32'b0),
        .client3_req_policy (1'b0),
        .client3_req_id     (6'b0),
        .client3_rsp_valid  (),
        .client3_rsp_ready  (1'b0),
        .client3_rsp_rdata  (),
        .client3_rsp_id     (),
        .client3_rsp_op     (),
        .client3_rsp_error  (),

        .fabric_txreq_flitv (),
        .fabric_txreq_flit  (),
        .fabric_txreq_lcrdv (1'b0),
        .fabric_txdat_flitv (),
        .fabric_txdat_flit  (),
        .fabric_txdat_lcrdv (1'b0),
        .fabric_txrsp_flitv (),
        .fabric_txrsp_flit  (),
        .fabric_txrsp_lcrdv (1'b0),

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

        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in_gpu        (scan_in_flat[3:0]),
        .scan_out_gpu       (scan_out_flat[3:0]),
        .scan_in_fabric     (scan_in_flat[5:4]),
        .scan_out_fabric    (scan_out_flat[5:4]),
        .scan_in_slice      (scan_in_flat[69:6]),
        .scan_out_slice     (scan_out_flat[69:6])
    );

    // Scan ports by name
    function integer port_offset;
        input [8*64-1:0] name;
        begin
            if (name == "scan_in_gpu" || name == "scan_out_gpu") begin
                port_offset = 0;
            end else if (name == "scan_in_fabric" || name == "scan_out_fabric") begin
                port_offset = GPU_CHAINS;
            end else if (name == "scan_in_slice" || name == "scan_out_slice") begin
                port_offset = GPU_CHAINS + FABRIC_CHAINS;
            end else begin
                port_offset = -1;
            end
        end
    endfunction

    function [8*64-1:0] port_clock;
        input [8*64-1:0] name;
        begin
            if (name == "scan_out_fabric") begin
                port_clock = "clk_fabric";
            end else begin
                port_clock = "clk_gpu";
            end
        end
    endfunction

    `include "scan_flush.vh"

    initial begin
        scan_en      = 1'b1;
        scan_mode    = 1'b1;
        scan_in_flat = {CHAINS{1'b0}};

        // With +scan_mode=0 the isolation clamps can cut the slice chains
        if ($test$plusargs("scan_mode=0")) begin
            scan_mode = 1'b0;
        end

        read_description;

        // Without an isolation flop on a chain the clamps go untested
        if (isolation_count == 0) begin
            $fatal(1, "SCAN SHIFT FAIL: no isolation flop found behind the clamps");
        end

        flush_chains;
        report;
        $finish;
    end

endmodule
