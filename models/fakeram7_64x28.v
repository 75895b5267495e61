// =============================================================================
// fakeram7_64x28.v : simulation model of the 64x28 tag macro
// =============================================================================

module fakeram7_64x28 (
    output reg [27:0] rd_out,
    input      [5:0]  addr_in,
    input             we_in,
    input      [27:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [27:0] mem [0:63];

    // Read before write, output unknown after an idle edge
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {28{1'bx}};
        end
    end

endmodule
