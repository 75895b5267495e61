// =============================================================================
// l2_release_stage.v : registers beside a slice for the release engine
// =============================================================================

module l2_release_stage (
    clk,
    rst_n,
    test_enable,
    fill_valid,
    fill_ready,
    fill_type,
    fill_tag,
    fill_addr,
    fill_rdata,
    fill_error,
    slice_fill_valid,
    slice_fill_ready,
    slice_fill_type,
    slice_fill_tag,
    slice_fill_addr,
    slice_fill_rdata,
    slice_fill_error,
    ack_valid,
    ack_tag,
    ack_error,
    slice_ack_valid,
    slice_ack_tag,
    slice_ack_error,
    wt_mode,
    drain,
    slice_wt_mode,
    slice_drain,
    slice_inv_done,
    slice_ctl_idle,
    slice_ctl_ready,
    inv_done,
    ctl_idle,
    ctl_ready
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    // Fill word {type, tag, addr, rdata, error}
    localparam FILL_W = 1 + 3 + SADDR_W + DATA_W + 1;

    input                  clk;
    input                  rst_n;
    input                  test_enable;

    // Fills from the release engine
    input                  fill_valid;
    output                 fill_ready;
    input                  fill_type;
    input  [2:0]           fill_tag;
    input  [SADDR_W-1:0]   fill_addr;
    input  [DATA_W-1:0]    fill_rdata;
    input                  fill_error;

    // Fills to the slice
    output                 slice_fill_valid;
    input                  slice_fill_ready;
    output                 slice_fill_type;
    output [2:0]           slice_fill_tag;
    output [SADDR_W-1:0]   slice_fill_addr;
    output [DATA_W-1:0]    slice_fill_rdata;
    output                 slice_fill_error;

    // Write acknowledges
    input                  ack_valid;
    input  [WTAG_W-1:0]    ack_tag;
    input                  ack_error;
    output reg             slice_ack_valid;
    output reg [WTAG_W-1:0] slice_ack_tag;
    output reg             slice_ack_error;

    // Mode and drain
    input                  wt_mode;
    input                  drain;
    output reg             slice_wt_mode;
    output reg             slice_drain;

    // Slice status
    input                  slice_inv_done;
    input                  slice_ctl_idle;
    input                  slice_ctl_ready;
    output reg             inv_done;
    output reg             ctl_idle;
    output reg             ctl_ready;

    wire [FILL_W-1:0]      slice_fill_word;
    wire                   busy;
    reg                    busy_q;

    // =========================================================================
    // Fills
    // =========================================================================

    // Ready towards the release engine is a register, so the slice's
    // fill_ready ends here and never crosses the spine.
    l2_skid_buffer #(
        .WIDTH (FILL_W)
    ) u_fill_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (fill_valid),
        .in_ready    (fill_ready),
        .in_data     ({fill_type, fill_tag, fill_addr, fill_rdata, fill_error}),
        .out_valid   (slice_fill_valid),
        .out_ready   (slice_fill_ready),
        .out_data    (slice_fill_word)
    );

    assign {slice_fill_type, slice_fill_tag, slice_fill_addr, slice_fill_rdata, slice_fill_error} = slice_fill_word;

    // =========================================================================
    // Acknowledges, mode and drain
    // =========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_ack_valid <= 1'b0;
            slice_drain     <= 1'b0;
        end else begin
            slice_ack_valid <= ack_valid;
            slice_drain     <= drain;
        end
    end

    always @(posedge clk) begin
        if (ack_valid) begin
            slice_ack_tag   <= ack_tag;
            slice_ack_error <= ack_error;
        end
    end

    // The mode comes through a GPU reset unchanged, as in the engine
    always @(posedge clk) begin
        slice_wt_mode <= wt_mode;
    end

    // =========================================================================
    // Status
    // =========================================================================

    // Idle stays low for two cycles after the stage empties, which covers the
    // slice's own registered idle until it shows a fill or an acknowledge
    // that it has just taken.
    assign busy = slice_fill_valid | slice_ack_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q    <= 1'b0;
            inv_done  <= 1'b0;
            ctl_idle  <= 1'b1;
            ctl_ready <= 1'b0;
        end else begin
            busy_q    <= busy;
            inv_done  <= slice_inv_done;
            ctl_idle  <= slice_ctl_idle & ~busy & ~busy_q;
            ctl_ready <= slice_ctl_ready;
        end
    end

endmodule
