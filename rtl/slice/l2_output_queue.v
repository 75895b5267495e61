// =============================================================================
// l2_output_queue.v : output queue whose head is the port register
// =============================================================================

module l2_output_queue #(
    parameter WIDTH = 32
) (
    input                  clk,
    input                  rst_n,
    input                  push,
    input      [WIDTH-1:0] push_data,
    input                  out_ready,
    output reg             out_valid,
    output reg [WIDTH-1:0] out_data,
    output                 empty
);

    // Three stored entries behind the head register
    reg [WIDTH-1:0] entry [0:2];
    reg [1:0]       count;
    reg [1:0]       read_pointer;
    reg [1:0]       write_pointer;

    wire            pop;
    wire            stored_empty;
    wire            load_head;
    wire            head_from_store;
    wire            store_write;
    wire            store_push;
    wire            store_pop;
    wire [1:0]      read_next;
    wire [1:0]      write_next;

    assign pop             = out_valid & out_ready;
    assign stored_empty    = (count == 2'd0);
    assign empty           = ~out_valid;
    assign load_head       = ~out_valid | pop;
    assign head_from_store = out_valid & ~stored_empty;
    assign store_write     = push & out_valid;
    assign store_push      = store_write & ~(pop & stored_empty);
    assign store_pop       = pop & ~stored_empty;
    assign read_next       = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    assign write_next      = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

    wire [WIDTH-1:0] stored_head;

    // Stored entries
    always @(posedge clk) begin
        if (store_write & (write_pointer == 2'd0)) begin
            entry[0] <= push_data;
        end
        if (store_write & (write_pointer == 2'd1)) begin
            entry[1] <= push_data;
        end
        if (store_write & (write_pointer == 2'd2)) begin
            entry[2] <= push_data;
        end
    end

    assign stored_head = (read_pointer == 2'd0) ? entry[0] : ((read_pointer == 2'd1) ? entry[1] : entry[2]);

    // Head register
    always @(posedge clk) begin
        if (load_head) begin
            out_data <= head_from_store ? stored_head : push_data;
        end
    end

    // Occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            count         <= 2'd0;
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
        end else begin
            if (load_head) begin
                out_valid <= head_from_store | push;
            end
            count <= count + {1'b0, store_push} - {1'b0, store_pop};
            if (store_push) begin
                write_pointer <= write_next;
            end
            if (store_pop) begin
                read_pointer <= read_next;
            end
        end
    end

endmodule
