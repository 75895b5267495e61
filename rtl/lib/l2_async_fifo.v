// =============================================================================
// l2_async_fifo.v : flop FIFO between clocks with Gray pointers
// =============================================================================

module l2_async_fifo #(
    parameter WIDTH  = 8,
    parameter ADDR_W = 3
) (
    // Clock gates pass the clock in scan tests
    input                   test_enable,

    // Write side
    input                   wr_clk,
    input                   wr_rst_n,
    input                   wr_valid,
    output reg              wr_ready,
    input  [WIDTH-1:0]      wr_data,
    output [ADDR_W:0]       wr_reads_seen,

    // Read side
    input                   rd_clk,
    input                   rd_rst_n,
    output                  rd_valid,
    input                   rd_pop,
    output [WIDTH-1:0]      rd_data
);

    localparam DEPTH = 1 << ADDR_W;

    reg  [WIDTH-1:0]  entry [0:DEPTH-1];

    reg  [ADDR_W:0]   wr_bin;
    reg  [ADDR_W:0]   wr_gray;
    wire [ADDR_W:0]   wr_bin_inc;
    wire [ADDR_W:0]   wr_gray_inc;
    wire [ADDR_W:0]   rd_gray_sync;
    wire [ADDR_W:0]   rd_bin_sync;
    wire [ADDR_W:0]   full_gray;

    reg  [ADDR_W:0]   rd_bin;
    reg  [ADDR_W:0]   rd_gray;
    wire [ADDR_W:0]   rd_bin_inc;
    wire [ADDR_W:0]   rd_gray_inc;
    wire [ADDR_W:0]   wr_gray_sync;
    wire              pop;

    genvar i;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // The writer asserts wr_valid only while wr_ready is high or while it
    // knows of free space by other means, such as credits. Both outcomes are
    // prepared from registers so that a late wr_valid only selects.
    assign wr_bin_inc  = wr_bin + {{ADDR_W{1'b0}}, 1'b1};
    assign wr_gray_inc = wr_bin_inc ^ (wr_bin_inc >> 1);

    // Full pattern: one lap ahead of the read pointer
    assign full_gray = {~rd_gray_sync[ADDR_W:ADDR_W-1], rd_gray_sync[ADDR_W-2:0]};

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            wr_bin   <= {(ADDR_W+1){1'b0}};
            wr_gray  <= {(ADDR_W+1){1'b0}};
            wr_ready <= 1'b0;
        end else if (wr_valid) begin
            wr_bin   <= wr_bin_inc;
            wr_gray  <= wr_gray_inc;
            wr_ready <= (wr_gray_inc != full_gray);
        end else begin
            wr_ready <= (wr_gray != full_gray);
        end
    end

    // Entries on gated clocks, which saves a hold multiplexer per bit
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire entry_clk;

            l2_clock_gate u_entry_gate (
                .clk         (wr_clk),
                .enable      (wr_valid & (wr_bin[ADDR_W-1:0] == i)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry[i] <= wr_data;
            end
        end
    endgenerate

    // Read count seen from the write side, never ahead of the true count
    generate
        for (i = 0; i <= ADDR_W; i = i + 1) begin : g_rd_bin
            assign rd_bin_sync[i] = ^rd_gray_sync[ADDR_W:i];
        end
    endgenerate

    assign wr_reads_seen = rd_bin_sync;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign rd_valid     = (rd_gray != wr_gray_sync);
    assign pop          = rd_pop & rd_valid;
    assign rd_bin_inc   = rd_bin + {{ADDR_W{1'b0}}, 1'b1};
    assign rd_gray_inc  = rd_bin_inc ^ (rd_bin_inc >> 1);
    assign rd_data      = entry[rd_bin[ADDR_W-1:0]];

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            rd_bin  <= {(ADDR_W+1){1'b0}};
            rd_gray <= {(ADDR_W+1){1'b0}};
        end else if (pop) begin
            rd_bin  <= rd_bin_inc;
            rd_gray <= rd_gray_inc;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    generate
        for (i = 0; i <= ADDR_W; i = i + 1) begin : g_sync
            l2_sync u_wr_to_rd (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[i]),
                .q     (wr_gray_sync[i])
            );

            l2_sync u_rd_to_wr (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[i]),
                .q     (rd_gray_sync[i])
            );
        end
    endgenerate

endmodule
