// =============================================================================
// l2_defer_queue.v : loads set aside from S0 until they can proceed
// =============================================================================

module l2_defer_queue #(
    parameter ADDRESS_BITS = 32,
    parameter DEPTH        = 12,
    parameter POINTER_BITS = 4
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

    // Check of a request against the deferred loads of its own client
    input      [ADDRESS_BITS-1:0] check_address,
    input      [1:0]              check_client,
    output                        check_match,

    // Status
    output                        empty
);

    reg  [DEPTH-1:0]        valid;
    reg  [ADDRESS_BITS-1:0] address [0:DEPTH-1];
    reg  [1:0]              client  [0:DEPTH-1];
    reg  [5:0]              id      [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] head;
    reg  [POINTER_BITS-1:0] tail;

    wire [DEPTH-1:0]        match;
    wire [POINTER_BITS-1:0] next;
    wire [POINTER_BITS-1:0] tail_next;

    integer slot;

    assign room       = ~valid[tail];
    assign head_valid = valid[head];
    assign empty      = (valid == {DEPTH{1'b0}});

    // Pointers wrap after the last entry
    assign next      = (head == DEPTH - 1) ? {POINTER_BITS{1'b0}} : head + {{(POINTER_BITS-1){1'b0}}, 1'b1};
    assign tail_next = (tail == DEPTH - 1) ? {POINTER_BITS{1'b0}} : tail + {{(POINTER_BITS-1){1'b0}}, 1'b1};

    // Same sector and client
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign match[entry] = valid[entry] & (client[entry] == check_client) & (address[entry] == check_address);
        end
    endgenerate

    assign check_match = |match;

    // The free tail entry is written every cycle, so that its enable does not
    // wait for the late push.
    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if ((tail == slot[POINTER_BITS-1:0]) & ~valid[slot]) begin
                address[slot] <= push_address;
                client[slot]  <= push_client;
                id[slot]      <= push_id;
            end
        end
    end

    // The head entry is copied into registers, so that S0 reads no
    // multiplexer. A free entry holds what is written into it this cycle.
    always @(posedge clk) begin
        if (~valid[head] | (pop & ~valid[next])) begin
            head_address <= push_address;
            head_client  <= push_client;
            head_id      <= push_id;
        end else if (pop) begin
            head_address <= address[next];
            head_client  <= client[next];
            head_id      <= id[next];
        end
    end

    // Pointers and entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            head  <= {POINTER_BITS{1'b0}};
            tail  <= {POINTER_BITS{1'b0}};
        end else begin
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (push & (tail == slot[POINTER_BITS-1:0])) begin
                    valid[slot] <= 1'b1;
                end else if (pop & (head == slot[POINTER_BITS-1:0])) begin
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
