// =============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 two-port register file
// =============================================================================

module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [5:0]  waddr_in,
    input             wen_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wclk
);

    reg [63:0] mem [0:63];

    // Bit-masked write port
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    // Read port, old data on a same-edge write
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
