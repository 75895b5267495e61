// =============================================================================
// l2_request_buffer.v : two-entry input buffer with registered ready
// =============================================================================

module l2_request_buffer #(
    parameter WIDTH = 32
) (
    input              clk,
    input              rst_n,
    input              enable,
    input              in_valid,
    output reg         in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    output [WIDTH-1:0] out_data,
    input              out_take,
    output             empty,
    output reg [1:0]   count
);

    reg [WIDTH-1:0] entry_0;
    reg [WIDTH-1:0] entry_1;
    reg             read_pointer;
    reg             write_pointer;

    wire            accept;
    wire            pop;
    wire [1:0]      count_next;

    // Head selection
    assign accept     = in_valid & in_ready;
    assign empty      = (count == 2'd0);
    assign out_valid  = ~empty;
    assign out_data   = read_pointer ? entry_1 : entry_0;
    assign pop        = out_take & ~empty;
    assign count_next = count + {1'b0, accept} - {1'b0, pop};

    // Storage
    always @(posedge clk) begin
        if (accept & ~write_pointer) begin
            entry_0 <= in_data;
        end
        if (accept & write_pointer) begin
            entry_1 <= in_data;
        end
    end

    // Pointers and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 2'd0;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
            in_ready      <= 1'b0;
        end else begin
            count    <= count_next;
            in_ready <= enable & ~(~pop & ((count == 2'd2) | ((count == 2'd1) & accept)));
            if (accept) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

endmodule
