// =============================================================================
// l2_mem_merge.v : memory channels of one half onto one bus
// =============================================================================

module l2_mem_merge #(
    parameter CHANNELS = 4,
    parameter WIDTH    = 8
) (
    input                       clk,
    input                       rst_n,

    // Slice memory channels
    input  [CHANNELS-1:0]       in_valid,
    output [CHANNELS-1:0]       in_ready,
    input  [CHANNELS*WIDTH-1:0] in_data,

    // Engine side, one credit per channel for its held entry
    input  [CHANNELS-1:0]       credit_return,
    output reg                  out_valid,
    output reg [CHANNELS-1:0]   out_channel,
    output reg [WIDTH-1:0]      out_data,
    output reg [CHANNELS-1:0]   idle,
    output                      busy
);

    reg  [CHANNELS-1:0] credit;
    reg  [CHANNELS-1:0] grant_q;
    reg  [CHANNELS-1:0] ready_q;
    reg  [WIDTH-1:0]    selected;

    wire [CHANNELS-1:0] transfer;
    wire [CHANNELS-1:0] eligible;
    wire [CHANNELS-1:0] grant;

    integer k;

    // The grant is chosen a cycle ahead and drives the slice's ready from a
    // register. The slice holds its entry until it is taken, so a granted
    // channel always transfers unless its clamp has closed meanwhile. The
    // ready is a copy of the grant, so that it can stand beside its slice.
    assign in_ready = ready_q;
    assign transfer = grant_q & in_valid;

    // A channel granted in this cycle is not granted again, since its entry
    // may leave now and the next one has no credit yet.
    assign eligible = in_valid & (credit | credit_return) & ~grant_q;

    l2_rr_arbiter #(
        .SIZE (CHANNELS)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (eligible),
        .enable  (1'b1),
        .grant   (grant)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= {CHANNELS{1'b0}};
            ready_q <= {CHANNELS{1'b0}};
            credit  <= {CHANNELS{1'b1}};
        end else begin
            grant_q <= grant;
            ready_q <= grant;
            credit  <= (credit & ~transfer) | credit_return;
        end
    end

    // Merged register, taken by the engine in the next cycle without a ready
    always @(*) begin
        selected = {WIDTH{1'b0}};
        for (k = 0; k < CHANNELS; k = k + 1) begin
            selected = selected | ({WIDTH{grant_q[k]}} & in_data[WIDTH*k +: WIDTH]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= |transfer;
        end
    end

    always @(posedge clk) begin
        out_channel <= transfer;
        out_data    <= selected;
    end

    assign busy = out_valid | (|transfer);

    // A channel is idle when its slice offers nothing and its credit is
    // home, so that none of its entries waits in the slice, here or in the
    // engine's held entry.
    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= {CHANNELS{1'b0}};
        end else begin
            idle <= credit & ~in_valid;
        end
    end

endmodule
