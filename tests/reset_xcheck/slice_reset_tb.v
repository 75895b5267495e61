// =============================================================================
// slice_reset_tb.v : no unknown slice control output after reset
// =============================================================================
// Data inputs are held unknown throughout, since the top's datapath
// registers have no reset either. Only valid, ready and control inputs are
// driven, at their idle values.

`timescale 1ns/1ps

module slice_reset_tb;

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    localparam RESET_CYCLES = 20;
    localparam CHECK_CYCLES = 200;

    reg                         clk_gpu;
    reg                         rst_n;

    wire                        req_ready;
    wire                        rsp_valid;
    wire    [CLIENT_W-1:0]      rsp_client;
    wire    [ID_W-1:0]          rsp_id;
    wire    [DATA_W-1:0]        rsp_rdata;
    wire                        rsp_error;
    wire                        mem_valid;
    wire    [1:0]               mem_type;
    wire    [SADDR_W-1:0]       mem_addr;
    wire    [DATA_W-1:0]        mem_wdata;
    wire    [MASK_W-1:0]        mem_wmask;
    wire                        mem_poison;
    wire    [3:0]               mem_clients;
    wire    [WTAG_W-1:0]        mem_tag;
    wire                        fill_ready;
    wire                        ctl_ready;
    wire                        ctl_idle;
    wire                        ctl_inv_done;
    wire    [SLICE_CHAINS-1:0]  scan_out;

    integer                     cycle;
    integer                     failures;
    reg                         checking;

    // Clock at 1.35 GHz
    initial begin
        clk_gpu = 1'b0;
        forever begin
            #0.3704 clk_gpu = ~clk_gpu;
        end
    end

    // Netlists carry no parameters, so the slice is built at its default size
    l2_slice dut (
        .clk_gpu      (clk_gpu),
        .rst_n        (rst_n),
        .req_valid    (1'b0),
        .req_ready    (req_ready),
        .req_op       (2'bxx),
        .req_addr     ({SADDR_W{1'bx}}),
        .req_wdata    ({DATA_W{1'bx}}),
        .req_wmask    ({MASK_W{1'bx}}),
        .req_policy   (1'bx),
        .req_client   ({CLIENT_W{1'bx}}),
        .req_id       ({ID_W{1'bx}}),
        .rsp_valid    (rsp_valid),
        .rsp_ready    (1'b1),
        .rsp_client   (rsp_client),
        .rsp_id       (rsp_id),
        .rsp_rdata    (rsp_rdata),
        .rsp_error    (rsp_error),
        .mem_valid    (mem_valid),
        .mem_ready    (1'b1),
        .mem_type     (mem_type),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .mem_wmask    (mem_wmask),
        .mem_poison   (mem_poison),
        .mem_clients  (mem_clients),
        .mem_tag      (mem_tag),
        .fill_valid   (1'b0),
        .fill_ready   (fill_ready),
        .fill_type    (1'bx),
        .fill_tag     (3'bxxx),
        .fill_addr    ({SADDR_W{1'bx}}),
        .fill_rdata   ({DATA_W{1'bx}}),
        .fill_error   (1'bx),
        .ack_valid    (1'b0),
        .ack_tag      ({WTAG_W{1'bx}}),
        .ack_error    (1'bx),
        .ctl_wt_mode  (1'b0),
        .ctl_drain    (1'b0),
        .ctl_ready    (ctl_ready),
        .ctl_idle     (ctl_idle),
        .ctl_inv_done (ctl_inv_done),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      ({SLICE_CHAINS{1'b0}}),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Check
    // -------------------------------------------------------------------------

    task check_known;
        input [8*16-1:0] name;
        input            value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                failures = failures + 1;
                if (failures <= 20) begin
                    $display("RESET XCHECK: %0s is %b in cycle %0d after reset", name, value, cycle);
                end
            end
        end
    endtask

    always @(negedge clk_gpu) begin
        if (checking) begin
            check_known("req_ready",    req_ready);
            check_known("rsp_valid",    rsp_valid);
            check_known("mem_valid",    mem_valid);
            check_known("fill_ready",   fill_ready);
            check_known("ctl_ready",    ctl_ready);
            check_known("ctl_idle",     ctl_idle);
            check_known("ctl_inv_done", ctl_inv_done);
            cycle = cycle + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        rst_n    = 1'b0;
        checking = 1'b0;
        cycle    = 0;
        failures = 0;

        repeat (RESET_CYCLES) @(posedge clk_gpu);
        #0.1;
        rst_n = 1'b1;

        // Checks start at the next falling edge
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_gpu);
        @(negedge clk_gpu);
        checking = 1'b0;

        if (ctl_ready !== 1'b1) begin
            $display("RESET XCHECK: ctl_ready did not rise within %0d cycles", CHECK_CYCLES);
            failures = failures + 1;
        end

        if (failures != 0) begin
            $error("RESET XCHECK FAIL: %0d failed checks", failures);
        end else begin
            $display("RESET XCHECK PASS: slice control outputs known for %0d cycles after reset", cycle);
        end
        $finish;
    end

endmodule
