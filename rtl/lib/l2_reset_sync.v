// =============================================================================
// l2_reset_sync.v : reset synchronizer from plain flops
// =============================================================================

module l2_reset_sync (
    input      clk,
    input      rst_pin_n,
    output reg rst_n,
    output     early_n,
    output     settled
);

    reg stage1;

    // Both edges of the pin take two clock edges, because the kit has no scan flop
    // with an asynchronous clear.
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        rst_n  <= stage1;
    end

    // The pin after one flop, for counters that must see a partner's first
    // transfer after the pin rises. Only state whose inputs are all zero while
    // the pin is low may use it, so that a late release loads the same zero.
    assign early_n = stage1;

    // High only once the pin and both stages are high. Gating handshakes with it
    // keeps them off until the synchronous reset has acted, even after a pulse
    // shorter than the two stages.
    assign settled = rst_pin_n & stage1 & rst_n;

endmodule
