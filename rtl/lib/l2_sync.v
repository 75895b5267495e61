// =============================================================================
// l2_sync.v : two-stage synchronizer for one level signal
// =============================================================================

module l2_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input      clk,
    input      rst_n,
    input      d,
    output reg q
);

    reg stage1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            q      <= RESET_VALUE;
        end else begin
            stage1 <= d;
            q      <= stage1;
        end
    end

endmodule
