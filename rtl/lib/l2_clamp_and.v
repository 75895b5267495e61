// =============================================================================
// l2_clamp_and.v : isolation clamp resting at 0
// =============================================================================

module l2_clamp_and (
    input  data_in,
    input  isolate_n,
    output data_out
);

    AND2x2_ASAP7_75t_R u_cell (
        .A (data_in),
        .B (isolate_n),
        .Y (data_out)
    );

endmodule
