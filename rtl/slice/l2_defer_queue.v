// =============================================================================
// l2_defer_queue.v : loads set aside from S0 until they can proceed
// =============================================================================

module l2_defer_queue #(
    parameter ADDRESS_BITS = 32,
    parameter DEPTH        = 11
) (
    input                         clk,
    input                         rst_n,

    // Deferral
    input                         push,
    input      [ADDRESS_BITS-1:0] push_address,
    input      [1:0]              push_client,
    input      [5:0]              push_id,
    output                        room,

    // Replay
    output                        head_valid,
    output reg [ADDRESS_BITS-1:0] head_address,
    output reg [1:0]              head_client,
    output reg [5:0]              head_id,
    input                         pop,

    // Store check against loads of the same client
    input      [ADDRESS_BITS-1:0] check_address,
    input      [1:0]              check_client,
    output                        check_match,

    // Status
    output reg [3:0]              client_waiting,
    output                        empty
);

    reg  [DEPTH-1:0]        valid;
    reg  [ADDRESS_BITS-1:0] address [0:DEPTH-1];
    reg  [1:0]              client  [0:DEPTH-1];
    reg  [5:0]              id      [0:DEPTH-1];
    reg  [3:0]              head;
    reg  [3:0]              tail;

    wire [DEPTH-1:0]        match;
    wire [3:0]              next;
    wire [3:0]              tail_next;
    reg                     tail_valid;
    reg                     next_valid;
    reg                     head_held;
    reg  [ADDRESS_BITS-1:0] next_address;
    reg  [1:0]              next_client;
    reg  [5:0]              next_id;

    integer slot;

    // Entry reads by pointer. The loops read no index past the last entry.
    always @(*) begin
        tail_valid   = 1'b0;
        head_held    = 1'b0;
        next_valid   = 1'b0;
        next_address = {ADDRESS_BITS{1'b0}};
        next_client  = 2'd0;
        next_id      = 6'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (tail == slot) begin
                tail_valid = valid[slot];
            end
            if (head == slot) begin
                head_held = valid[slot];
            end
            if (next == slot) begin
                next_valid   = valid[slot];
                next_address = address[slot];
                next_client  = client[slot];
                next_id      = id[slot];
            end
        end
    end

    assign room       = ~tail_valid;
    assign head_valid = head_held;
    assign empty      = (valid == {DEPTH{1'b0}});
    assign next       = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
    assign tail_next  = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;

    // Address and client match for stores
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign match[entry] = valid[entry] & (client[entry] == check_client) & (address[entry] == check_address);
        end
    endgenerate

    assign check_match = |match;

    // Clients with a deferred load
    always @(*) begin
        client_waiting = 4'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (valid[slot]) begin
                client_waiting[client[slot]] = 1'b1;
            end
        end
    end

    // The free tail entry is written every cycle, so that its enable does not
    // wait for the late push.
    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if ((tail == slot) & ~valid[slot]) begin
                address[slot] <= push_address;
                client[slot]  <= push_client;
                id[slot]      <= push_id;
            end
        end
    end

    // The head entry is copied into registers, so that S0 reads no
    // multiplexer. A free entry holds what is written into it this cycle.
    always @(posedge clk) begin
        if (~head_held | (pop & ~next_valid)) begin
            head_address <= push_address;
            head_client  <= push_client;
            head_id      <= push_id;
        end else if (pop) begin
            head_address <= next_address;
            head_client  <= next_client;
            head_id      <= next_id;
        end
    end

    // Pointers and entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            head  <= 4'd0;
            tail  <= 4'd0;
        end else begin
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (push & (tail == slot)) begin
                    valid[slot] <= 1'b1;
                end else if (pop & (head == slot)) begin
                    valid[slot] <= 1'b0;
                end
            end
            if (push) begin
                tail <= tail_next;
            end
            if (pop) begin
                head <= next;
            end
        end
    end

endmodule
