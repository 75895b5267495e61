// =============================================================================
// l2_bank_ram.v : one half of a data bank, 256 x 128 bits
// =============================================================================

module l2_bank_ram (
    input          clk,
    input          enable,
    input          write,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
