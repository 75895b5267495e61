// =============================================================================
// l2_clock_gate.v : latch-based clock gate with test enable
// =============================================================================

module l2_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
