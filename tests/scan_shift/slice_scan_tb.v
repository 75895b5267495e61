// =============================================================================
// slice_scan_tb.v : flush of every scan chain of the slice netlist
// =============================================================================

`timescale 1ns/1ps

module slice_scan_tb;

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    localparam CHAINS = SLICE_CHAINS;

    reg                clk_gpu;
    reg                scan_en;
    reg                scan_mode;
    reg  [CHAINS-1:0]  scan_in_flat;
    wire [CHAINS-1:0]  scan_out_flat;

    // Shift clock at 100 MHz, rising at 5 ns
    initial begin
        clk_gpu = 1'b0;
        forever begin
            #5 clk_gpu = 1'b1;
            #5 clk_gpu = 1'b0;
        end
    end

    // Functional inputs rest at 0 in shift
    l2_slice dut (
        .clk_gpu      (clk_gpu),
        .rst_n        (1'b0),
        .req_valid    (1'b0),
        .req_ready    (),
        .req_op       (2'b0),
        .req_addr     ({SADDR_W{1'b0}}),
        .req_wdata    ({DATA_W{1'b0}}),
        .req_wmask    ({MASK_W{1'b0}}),
        .req_policy   (1'b0),
        .req_client   ({CLIENT_W{1'b0}}),
        .req_id       ({ID_W{1'b0}}),
        .rsp_valid    (),
        .rsp_ready    (1'b0),
        .rsp_client   (),
        .rsp_id       (),
        .rsp_rdata    (),
        .rsp_error    (),
        .mem_valid    (),
        .mem_ready    (1'b0),
        .mem_type     (),
        .mem_addr     (),
        .mem_wdata    (),
        .mem_wmask    (),
        .mem_poison   (),
        .mem_clients  (),
        .mem_tag      (),
        .fill_valid   (1'b0),
        .fill_ready   (),
        .fill_type    (1'b0),
        .fill_tag     (3'b0),
        .fill_addr    ({SADDR_W{1'b0}}),
        .fill_rdata   ({DATA_W{1'b0}}),
        .fill_error   (1'b0),
        .ack_valid    (1'b0),
        .ack_tag      ({WTAG_W{1'b0}}),
        .ack_error    (1'b0),
        .ctl_wt_mode  (1'b0),
        .ctl_drain    (1'b0),
        .ctl_ready    (),
        .ctl_idle     (),
        .ctl_inv_done (),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in_flat),
        .scan_out     (scan_out_flat)
    );

    // Scan ports by name
    function integer port_offset;
        input [8*64-1:0] name;
        begin
            if (name == "scan_in" || name == "scan_out") begin
                port_offset = 0;
            end else begin
                port_offset = -1;
            end
        end
    endfunction

    function [8*64-1:0] port_clock;
        input [8*64-1:0] name;
        begin
            port_clock = "clk_gpu";
        end
    endfunction

    `include "scan_flush.vh"

    initial begin
        scan_en      = 1'b1;
        scan_mode    = 1'b1;
        scan_in_flat = {CHAINS{1'b0}};

        read_description;
        flush_chains;
        report;
        $finish;
    end

endmodule
