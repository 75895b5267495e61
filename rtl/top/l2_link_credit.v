// =============================================================================
// l2_link_credit.v : link credit counter of one outgoing channel
// =============================================================================

module l2_link_credit (
    input      clk,
    input      rst_early_n,
    input      lcrdv,
    input      spend,
    output     available
);

    reg        lcrdv_q;
    reg  [3:0] count;

    // Port register without a reset, because the partner grants its first
    // credit in the first fabric cycle after the reset pin rises, while the
    // synchronized reset still holds. The partner keeps lcrdv low in reset.
    always @(posedge clk) begin
        lcrdv_q <= lcrdv;
    end

    // A credit that arrives in this cycle can be spent at once
    assign available = (count != 4'd0) | lcrdv_q;

    // The count leaves reset one edge after the pin. While the pin is low
    // lcrdv_q and spend are zero, so a late release of that flop loads zero.
    always @(posedge clk) begin
        if (!rst_early_n) begin
            count <= 4'd0;
        end else if (lcrdv_q & ~spend) begin
            count <= count + 4'd1;
        end else if (~lcrdv_q & spend) begin
            count <= count - 4'd1;
        end
    end

endmodule
