// =============================================================================
// l2_data_banks.v : four sector banks of two macros each
// =============================================================================

module l2_data_banks (
    input             clk,
    input  [3:0]      bank_enable,
    input  [3:0]      bank_write,
    input  [31:0]     bank_address,
    input  [1023:0]   bank_write_data,
    output [1023:0]   bank_read_data
);

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            l2_bank_ram u_low (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .address    (bank_address[8*bank +: 8]),
                .write_data (bank_write_data[256*bank +: 128]),
                .read_data  (bank_read_data[256*bank +: 128])
            );

            l2_bank_ram u_high (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .address    (bank_address[8*bank +: 8]),
                .write_data (bank_write_data[256*bank+128 +: 128]),
                .read_data  (bank_read_data[256*bank+128 +: 128])
            );
        end
    endgenerate

endmodule
