// =============================================================================
// l2_sector_state.v : sector valid and dirty bits and pseudo-LRU
// =============================================================================

module l2_sector_state (
    input             clk,
    input             rst_n,

    // Lookup read
    input      [5:0]  read_set,
    output     [15:0] read_valid,
    output     [15:0] read_dirty,
    output     [2:0]  read_lru,

    // Drain walker read
    input      [5:0]  walk_set,
    output     [15:0] walk_dirty,

    // Update
    input             write_enable,
    input      [5:0]  write_set,
    input      [15:0] write_valid,
    input      [15:0] write_dirty,
    input      [2:0]  write_lru
);

    // Bit [4*way + sector] of each set
    reg [15:0] valid_bits [0:63];
    reg [15:0] dirty_bits [0:63];
    reg [2:0]  lru_bits   [0:63];

    integer set;

    always @(posedge clk) begin
        for (set = 0; set < 64; set = set + 1) begin
            if (!rst_n) begin
                valid_bits[set] <= 16'd0;
                dirty_bits[set] <= 16'd0;
                lru_bits[set]   <= 3'd0;
            end else if (write_enable & (write_set == set[5:0])) begin
                valid_bits[set] <= write_valid;
                dirty_bits[set] <= write_dirty;
                lru_bits[set]   <= write_lru;
            end
        end
    end

    assign read_valid = valid_bits[read_set];
    assign read_dirty = dirty_bits[read_set];
    assign read_lru   = lru_bits[read_set];
    assign walk_dirty = dirty_bits[walk_set];

endmodule
