// =============================================================================
// l2_tag_array.v : four tag ways with compare and invalidation
// =============================================================================

module l2_tag_array #(
    parameter TAG_BITS = 24
) (
    input                     clk,
    input                     rst_n,
    input                     read_enable,
    input      [5:0]          read_set,
    input                     write_enable,
    input      [5:0]          write_set,
    input      [1:0]          write_way,
    input      [TAG_BITS-1:0] write_tag,
    input                     write_policy,
    input      [TAG_BITS-1:0] compare_tag,
    output     [3:0]          match,
    output     [3:0]          parity_error,
    output     [4*TAG_BITS-1:0] way_tag,
    output reg                init_done
);

    localparam MACRO_TAG_W = 24;
    localparam EXTRA_W     = TAG_BITS - MACRO_TAG_W;
    localparam [1:0] STATE_VALID = 2'b01;

    reg  [5:0]  init_set;
    wire [27:0] write_word;
    wire        write_parity;

    // Word written on allocation
    assign write_parity = ^{write_tag[MACRO_TAG_W-1:0], STATE_VALID, write_policy};
    assign write_word   = {write_tag[MACRO_TAG_W-1:0], STATE_VALID, write_policy, write_parity};

    // Invalidation after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            init_set  <= 6'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_set <= init_set + 6'd1;
            if (init_set == 6'd63) begin
                init_done <= 1'b1;
            end
        end
    end

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            wire        way_write;
            wire        macro_enable;
            wire        macro_write;
            wire [5:0]  macro_address;
            wire [27:0] macro_write_data;
            wire [27:0] macro_read_data;
            wire [TAG_BITS-1:0] stored_tag;

            assign way_write        = write_enable & (write_way == way);
            assign macro_enable     = ~init_done | read_enable | way_write;
            assign macro_write      = ~init_done | way_write;
            assign macro_address    = ~init_done ? init_set : (way_write ? write_set : read_set);
            assign macro_write_data = init_done ? write_word : 28'd0;

            l2_tag_ram u_tag_ram (
                .clk        (clk),
                .enable     (macro_enable),
                .write      (macro_write),
                .address    (macro_address),
                .write_data (macro_write_data),
                .read_data  (macro_read_data)
            );

            // Tag bits beyond the macro word sit in a flop column
            if (EXTRA_W > 0) begin : g_extra
                reg [EXTRA_W-1:0] column [0:63];
                reg [EXTRA_W-1:0] extra_read;

                always @(posedge clk) begin
                    if (way_write) begin
                        column[write_set] <= write_tag[TAG_BITS-1:MACRO_TAG_W];
                    end
                    if (read_enable & ~way_write) begin
                        extra_read <= column[read_set];
                    end
                end

                assign stored_tag = {extra_read, macro_read_data[27:4]};
            end else begin : g_plain
                assign stored_tag = macro_read_data[27:4];
            end

            // Compare
            assign parity_error[way] = ^macro_read_data;
            assign match[way] = (macro_read_data[3:2] == STATE_VALID) & (stored_tag == compare_tag);
            assign way_tag[way*TAG_BITS +: TAG_BITS] = stored_tag;
        end
    endgenerate

endmodule
