// =============================================================================
// l2_clamp_or.v : isolation clamp resting at 1
// =============================================================================

module l2_clamp_or (
    input  data_in,
    input  isolate,
    output data_out
);

    OR2x2_ASAP7_75t_R u_cell (
        .A (data_in),
        .B (isolate),
        .Y (data_out)
    );

endmodule
