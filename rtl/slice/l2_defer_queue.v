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

    // Replay of the oldest load whose client may take a miss entry, or of
    // the oldest load that a store of its client and sector waits for
    input      [3:0]              ready_clients,
    input                         urgent,
    input                         head_checked,
    output reg                    head_valid,
    output reg                    head_urgent,
    output reg [ADDRESS_BITS-1:0] head_address,
    output reg [1:0]              head_client,
    output reg [5:0]              head_id,
    output                        head_moved,
    input                         pop,

    // Check of a request against the deferred loads of its own client
    input      [ADDRESS_BITS-1:0] check_address,
    input      [1:0]              check_client,
    output                        check_match,

    // Status
    output                        empty
);

    // Entries stand in age order from entry 0, and close up behind a pop in
    // the next cycle, so that the late pop drives no shift. The popped entry
    // still matches its own client's requests for that cycle.
    reg  [DEPTH-1:0]        valid;
    reg                     popped;
    reg  [ADDRESS_BITS-1:0] address [0:DEPTH-1];
    reg  [1:0]              client  [0:DEPTH-1];
    reg  [5:0]              id      [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] head_index;

    wire [DEPTH-1:0]        match;
    wire [DEPTH-1:0]        ready;
    wire [DEPTH-1:0]        ready_after;
    reg  [POINTER_BITS-1:0] first_index;
    reg                     first_found;
    reg  [POINTER_BITS-1:0] next_index;
    reg                     next_found;
    reg  [POINTER_BITS-1:0] fill_index;
    wire                    choose;
    wire [POINTER_BITS-1:0] chosen_index;
    wire                    chosen_found;
    wire [POINTER_BITS-1:0] stored_index;

    integer slot;

    assign room  = ~valid[DEPTH-1];
    assign empty = ~valid[0];

    // Same sector and client
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign match[entry]        = valid[entry] & (client[entry] == check_client) & (address[entry] == check_address);
            assign ready[entry]        = urgent ? match[entry] : (valid[entry] & ready_clients[client[entry]]);
            assign ready_after[entry] = ready[entry] & (entry != head_index);
        end
    endgenerate

    assign check_match = |match;

    // Oldest ready entry, and the oldest beside the head for a pop
    always @(*) begin
        first_index = {POINTER_BITS{1'b0}};
        first_found = 1'b0;
        next_index  = {POINTER_BITS{1'b0}};
        next_found  = 1'b0;
        fill_index  = DEPTH[POINTER_BITS-1:0] - 1'b1;
        for (slot = DEPTH - 1; slot >= 0; slot = slot - 1) begin
            if (ready[slot]) begin
                first_index = slot[POINTER_BITS-1:0];
                first_found = 1'b1;
            end
            if (ready_after[slot]) begin
                next_index = slot[POINTER_BITS-1:0];
                next_found = 1'b1;
            end
            if (!valid[slot]) begin
                fill_index = slot[POINTER_BITS-1:0];
            end
        end
    end

    // The head is chosen a cycle ahead into registers, so that S0 reads no
    // multiplexer. It stays while it is being checked for S0, and is chosen
    // again in the cycle after a pop or while the check has let it go.
    always @(posedge clk) begin
        if (!rst_n) begin
            popped <= 1'b0;
        end else begin
            popped <= pop;
        end
    end

    assign choose       = popped | ~head_checked;
    assign chosen_found = popped ? next_found : first_found;
    assign chosen_index = popped ? next_index : first_index;
    assign stored_index = (popped & (next_index > head_index)) ? next_index - 1'b1 : chosen_index;
    assign head_moved   = choose & ((chosen_found != head_valid) | (stored_index != head_index) | ((urgent & chosen_found) != head_urgent) | popped);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_urgent <= 1'b0;
            head_index  <= {POINTER_BITS{1'b0}};
        end else if (choose) begin
            head_valid  <= chosen_found;
            head_urgent <= urgent & chosen_found;
            head_index  <= stored_index;
        end
    end

    always @(posedge clk) begin
        if (choose) begin
            head_address <= address[chosen_index];
            head_client  <= client[chosen_index];
            head_id      <= id[chosen_index];
        end
    end

    // Entries close up behind a pop, and a push fills the first free entry
    // after the shift.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
        end else begin
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (popped & (slot >= head_index)) begin
                    if (slot == DEPTH - 1) begin
                        valid[slot] <= 1'b0;
                    end else begin
                        valid[slot] <= valid[slot + 1] | (push & (fill_index == slot[POINTER_BITS-1:0] + 1'b1));
                    end
                end else if (push & (slot[POINTER_BITS-1:0] == fill_index)) begin
                    valid[slot] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (popped & (slot >= head_index)) begin
                if ((slot < DEPTH - 1) & valid[(slot + 1) % DEPTH]) begin
                    address[slot] <= address[(slot + 1) % DEPTH];
                    client[slot]  <= client[(slot + 1) % DEPTH];
                    id[slot]      <= id[(slot + 1) % DEPTH];
                end else begin
                    address[slot] <= push_address;
                    client[slot]  <= push_client;
                    id[slot]      <= push_id;
                end
            end else if (slot[POINTER_BITS-1:0] == fill_index) begin
                address[slot] <= push_address;
                client[slot]  <= push_client;
                id[slot]      <= push_id;
            end
        end
    end

endmodule
