// =============================================================================
// l2_port_reset.v : client port reset synchronizer and handshake hold
// =============================================================================

module l2_port_reset (
    input      clk,
    input      rst_pin_n,
    output     rst_n,
    output     settled
);

    wire sync_settled;
    reg  held_n;

    l2_reset_sync u_sync (
        .clk       (clk),
        .rst_pin_n (rst_pin_n),
        .rst_n     (rst_n),
        .early_n   (),
        .settled   (sync_settled)
    );

    // The logic behind the ports takes its reset one edge after the second
    // stage, so the handshakes stay off for one more cycle.
    always @(posedge clk) begin
        held_n <= rst_n;
    end

    assign settled = sync_settled & held_n;

endmodule
