// =============================================================================
// l2_reset_sync.v : reset synchronizer from plain flops
// =============================================================================

module l2_reset_sync (
    input      clk,
    input      rst_pin_n,
    output reg rst_n
);

    reg stage1;

    // Both edges of the pin take two clock edges, because the kit has no scan flop
    // with an asynchronous clear. Handshake outputs are forced off from the pin
    // itself to cover those edges.
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        rst_n  <= stage1;
    end

endmodule
