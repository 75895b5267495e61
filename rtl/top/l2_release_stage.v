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

    reg                    fill_full;
    reg                    ready_q;
    reg  [FILL_W-1:0]      fill_word_n;
    wire                   fill_load;
    wire                   fill_clk;
    wire                   busy;
    reg                    busy_q;

    // =========================================================================
    // Fills
    // =========================================================================

    // One entry, ready while it is empty. Ready is a register, so the
    // slice's fill_ready ends here and never crosses the spine, and a slice
    // takes at most one fill every two cycles.
    assign fill_ready       = ready_q;
    assign fill_load        = fill_valid & ready_q;
    assign slice_fill_valid = fill_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_full <= 1'b0;
        end else if (fill_load) begin
            fill_full <= 1'b1;
        end else if (slice_fill_ready) begin
            fill_full <= 1'b0;
        end
    end

    // A copy of the empty state for the engine, placed beside the stage
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else if (fill_load) begin
            ready_q <= 1'b0;
        end else if (slice_fill_ready) begin
            ready_q <= 1'b1;
        end
    end

    // Entry data on a gated clock, which saves a hold multiplexer per bit.
    // The data is held inverted. The kit's flops have an inverted output
    // only, so the engine's register drives this one, and this one the
    // slice, without an inverter.
    l2_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_load),
        .test_enable (test_enable),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_word_n <= ~{fill_type, fill_tag, fill_addr, fill_rdata, fill_error};
    end

    assign {slice_fill_type, slice_fill_tag, slice_fill_addr, slice_fill_rdata, slice_fill_error} = ~fill_word_n;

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
