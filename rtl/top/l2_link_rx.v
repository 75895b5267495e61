// =============================================================================
// l2_link_rx.v : incoming channel with credits and clock crossing
// =============================================================================

module l2_link_rx #(
    parameter WIDTH  = 8,
    parameter ADDR_W = 3,
    parameter DATA_W = 0
) (
    // Clock gates pass the clock in scan tests
    input                   test_enable,

    // Fabric side
    input                   clk_fabric,
    input                   rst_fabric_n,
    input                   flit_received,
    input                   word_valid,
    input      [WIDTH-1:0]  word,
    input                   grant_enable,
    output reg              lcrdv,

    // GPU side
    input                   clk_gpu,
    input                   rst_gpu_side_n,
    output reg              out_valid,
    input                   out_ready,
    output reg [WIDTH-1:0]  out_word
);

    localparam [ADDR_W:0] DEPTH       = 1 << ADDR_W;
    localparam [3:0]      MAX_CREDITS = 4'd15;

    reg  [3:0]          outstanding;
    reg  [ADDR_W:0]     free;
    reg  [ADDR_W:0]     reads_seen_q;
    wire [ADDR_W:0]     reads_seen;
    wire [ADDR_W:0]     freed;
    wire                dropped;
    wire                room;
    wire                grant;
    wire                fifo_valid;
    wire [WIDTH-1:0]    fifo_word;
    wire                pop;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Free counts the entries that are neither written nor promised by a
    // credit, so a flit always finds room whatever the GPU side does. It is
    // kept as a register because the sum of occupancy and credits is too
    // deep for one cycle behind the pointer synchronizer. An entry freed in
    // this cycle may be granted at once, which keeps the credit loop within
    // eight fabric cycles.
    assign freed   = reads_seen - reads_seen_q;
    assign dropped = flit_received & ~word_valid;
    assign room    = (free != {(ADDR_W+1){1'b0}}) | (reads_seen != reads_seen_q);
    assign grant   = grant_enable & room & (outstanding != MAX_CREDITS);

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            lcrdv        <= 1'b0;
            free         <= DEPTH;
            reads_seen_q <= {(ADDR_W+1){1'b0}};
        end else begin
            lcrdv        <= grant;
            free         <= free + freed + {{ADDR_W{1'b0}}, dropped} - {{ADDR_W{1'b0}}, grant};
            reads_seen_q <= reads_seen;
        end
    end

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            outstanding <= 4'd0;
        end else if (grant & ~flit_received) begin
            outstanding <= outstanding + 4'd1;
        end else if (~grant & flit_received) begin
            outstanding <= outstanding - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    l2_async_fifo #(
        .WIDTH  (WIDTH),
        .ADDR_W (ADDR_W)
    ) u_fifo (
        .test_enable   (test_enable),
        .wr_clk        (clk_fabric),
        .wr_rst_n      (rst_fabric_n),
        .wr_valid      (word_valid),
        .wr_ready      (),
        .wr_data       (word),
        .wr_reads_seen (reads_seen),
        .rd_clk        (clk_gpu),
        .rd_rst_n      (rst_gpu_side_n),
        .rd_valid      (fifo_valid),
        .rd_pop        (pop),
        .rd_data       (fifo_word)
    );

    // ------------------------------------------------------------------------
    // GPU output register
    // ------------------------------------------------------------------------

    assign pop = fifo_valid & (~out_valid | out_ready);

    always @(posedge clk_gpu) begin
        if (!rst_gpu_side_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pop | (out_valid & ~out_ready);
        end
    end

    // The low DATA_W bits are payload that steers nothing, and wait on a
    // gated clock. The fields above them start the receiver's own logic and
    // stay on the clock itself, away from the gate's delay.
    always @(posedge clk_gpu) begin
        if (pop) begin
            out_word[WIDTH-1:DATA_W] <= fifo_word[WIDTH-1:DATA_W];
        end
    end

    generate
        if (DATA_W > 0) begin : g_data
            wire data_clk;

            l2_clock_gate u_data_gate (
                .clk         (clk_gpu),
                .enable      (pop),
                .test_enable (test_enable),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                out_word[DATA_W-1:0] <= fifo_word[DATA_W-1:0];
            end
        end
    endgenerate

endmodule
