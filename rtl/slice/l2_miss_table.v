// =============================================================================
// l2_miss_table.v : eight load miss entries with victim and fill state
// =============================================================================

module l2_miss_table #(
    parameter ADDRESS_BITS = 32,
    parameter TAG_BITS     = 24
) (
    input                         clk,
    input                         rst_n,

    // Request checks
    input      [ADDRESS_BITS-1:0] check_address,
    input      [1:0]              check_client,
    output                        check_pending,
    output                        check_pending_open,
    output                        check_load_wait,
    output                        check_store_wait,
    output                        check_divert,
    input      [5:0]              check_set,
    input      [1:0]              check_extra,
    input      [3:0]              check_set_clients,
    output                        check_set_busy,
    output                        check_room,
    output                        check_any,
    output     [3:0]              free_count,

    // Loads in S1 and S2 that may take an entry, by client
    input      [3:0]              flight_clients,
    input      [1:0]              flight_count,

    // Checks of the deferred load at the head
    input      [ADDRESS_BITS-1:0] defer_address,
    input      [1:0]              defer_client,
    input      [1:0]              defer_extra,
    input      [3:0]              defer_set_clients,
    input                         defer_urgent,
    output                        defer_pending,
    output                        defer_set_busy,
    output                        defer_room,
    output     [3:0]              client_room,

    // Victim locks
    input      [5:0]              lock_set,
    output     [3:0]              lock_mask,

    // Allocation
    input                         allocate_enable,
    input      [ADDRESS_BITS-1:0] allocate_address,
    input      [1:0]              allocate_way,
    input      [1:0]              allocate_client,
    input      [5:0]              allocate_id,
    input      [3:0]              allocate_evict,
    input      [TAG_BITS-1:0]     allocate_victim_tag,
    input                         allocate_park,
    input                         allocate_filled,
    input                         allocate_again,
    input      [2:0]              again_index,
    input      [6:0]              buffer_allocate_pointer,
    input      [6:0]              buffer_drain_pointer,

    // Buffer writes acknowledged with an error
    input                         write_fail_valid,
    input      [ADDRESS_BITS-1:0] write_fail_address,

    // Fill lookup and completion
    input      [2:0]              lookup_index,
    output     [ADDRESS_BITS-1:0] lookup_address,
    output     [1:0]              lookup_way,
    output     [1:0]              lookup_client,
    output     [5:0]              lookup_id,
    output                        lookup_write_failed,
    input      [2:0]              status_index,
    output                        status_no_install,
    input                         free_enable,
    input      [2:0]              free_index,

    // Fills taken without response room, answered later by a replay
    input                         filled_enable,
    input      [2:0]              filled_index,
    input                         filled_error,
    output reg                    replay_request,
    output reg [2:0]              replay_index,
    output     [ADDRESS_BITS-1:0] replay_address,
    output     [1:0]              replay_client,
    output     [5:0]              replay_id,
    output                        replay_failed,
    output                        replay_drop,

    // Another filled entry holds the sector of a replay in S1
    input      [2:0]              shared_index,
    output                        shared,
    input                         replay_grant,
    input                         replay_take,

    // Snoop invalidation
    input                         mark_enable,
    input      [ADDRESS_BITS-3:0] mark_line,
    output     [3:0]              mark_keep,

    // Client requests that meet a filled entry of their sector, and a
    // deferred load that leaves
    input                         meet_enable,
    input                         meet_store,
    input                         defer_leave,

    // Victim sector reads
    output                        evict_request,
    output reg [2:0]              evict_index,
    output     [ADDRESS_BITS-1:0] evict_address,
    output     [1:0]              evict_way,
    input                         evict_take,

    // Fill reads
    output reg                    read_request,
    output reg [2:0]              read_index,
    output     [ADDRESS_BITS-1:0] read_address,
    input                         read_take,

    // Status
    output                        park_wait,
    output                        empty
);

    reg  [7:0]              valid;
    reg  [ADDRESS_BITS-1:0] address     [0:7];
    reg  [1:0]              way         [0:7];
    reg  [1:0]              client      [0:7];
    reg  [5:0]              id          [0:7];
    reg  [3:0]              evict       [0:7];
    reg  [TAG_BITS-1:0]     victim_tag  [0:7];
    reg  [7:0]              park;
    reg  [6:0]              park_target [0:7];
    reg  [7:0]              read_sent;
    reg  [7:0]              no_install;
    reg  [7:0]              filled;
    reg  [7:0]              drop;
    reg  [7:0]              frozen;
    reg  [7:0]              holds;
    reg  [7:0]              failed;
    reg  [7:0]              write_failed;
    reg                     fail_seen;
    reg  [ADDRESS_BITS-1:0] fail_address;

    reg  [2:0]              allocate_index;
    reg  [3:0]              set_count;
    reg  [3:0]              defer_count;
    reg  [3:0]              free_total;
    reg  [3:0]              lock_bits;
    reg  [3:0]              set_held;
    reg  [3:0]              defer_held;
    reg  [3:0]              keep_bits;
    reg  [2:0]              read_first;
    reg  [1:0]              evict_sector;
    reg                     replay_seen;
    reg  [2:0]              replay_first;

    wire [7:0]              pending_match;
    wire [7:0]              own_match;
    wire [7:0]              own_filled;
    wire [7:0]              keep_match;
    wire [7:0]              held_match;
    wire [7:0]              defer_own;
    wire [7:0]              defer_own_filled;
    wire [7:0]              line_match;
    wire [7:0]              shared_match;
    wire [7:0]              defer_line;
    wire [3:0]              client_held;
    wire [3:0]              entry_clients;
    wire [3:0]              free_after;
    wire [2:0]              check_others;
    wire [2:0]              defer_others;
    wire [7:0]              defer_match;
    wire [7:0]              buffer_wait;
    wire [7:0]              evict_ready;
    wire [7:0]              read_ready;
    wire [7:0]              replay_ready;
    wire [2:0]              allocate_slot;
    wire [6:0]              window;
    wire [3:0]              evict_bits;

    integer slot;

    assign window = buffer_allocate_pointer - buffer_drain_pointer;

    // Per-entry conditions
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire [6:0] distance;

            assign distance             = park_target[entry] - buffer_drain_pointer;
            assign line_match[entry]       = address[entry][ADDRESS_BITS-1:2] == check_address[ADDRESS_BITS-1:2];
            assign shared_match[entry]     = valid[entry] & filled[entry] & holds[entry] & (entry != shared_index)
                                           & (address[entry][7:0] == address[shared_index][7:0]) & (way[entry] == way[shared_index]);
            assign defer_line[entry]       = address[entry][ADDRESS_BITS-1:2] == defer_address[ADDRESS_BITS-1:2];
            assign pending_match[entry]    = valid[entry] & line_match[entry] & (address[entry][1:0] == check_address[1:0]);
            assign own_match[entry]        = pending_match[entry] & (client[entry] == check_client);
            assign own_filled[entry]       = own_match[entry] & filled[entry] & holds[entry];
            assign held_match[entry]       = pending_match[entry] & filled[entry] & holds[entry];
            assign keep_match[entry]       = valid[entry] & filled[entry] & holds[entry] & (address[entry][ADDRESS_BITS-1:2] == mark_line);
            assign defer_match[entry]      = valid[entry] & defer_line[entry] & (address[entry][1:0] == defer_address[1:0]);
            assign defer_own_filled[entry] = defer_match[entry] & filled[entry] & holds[entry] & (client[entry] == defer_client);
            assign defer_own[entry]        = defer_match[entry] & (~filled[entry] | drop[entry] | ((client[entry] == defer_client) & ~holds[entry]));
            assign buffer_wait[entry]   = park[entry] & (distance < window);
            assign evict_ready[entry]   = valid[entry] & (evict[entry] != 4'd0);
            assign read_ready[entry]    = valid[entry] & ~read_sent[entry] & (evict[entry] == 4'd0) & ~buffer_wait[entry]
                                        & ~(read_take & (read_index == entry));
            assign replay_ready[entry]  = valid[entry] & filled[entry] & ~(replay_grant & (replay_index == entry));
        end
    endgenerate

    // Sector order
    // A fill on its way holds every request of its sector. A filled entry
    // keeps its sector in the bank for its load. A later load of the same
    // client freezes it, so that no store changes the sector in the bank
    // before both have read, and then reads it too or takes an entry of its
    // own. A store to the sector of a filled entry of its own client, or of
    // a frozen one, goes to the buffer alone, so that the bank keeps the
    // data that the entries' loads return, and marks every filled entry of
    // the sector to drop it when it replays. Loads wait behind a dropping
    // entry, whose sector is older than the buffer. A failed fill holds no
    // data, so it holds no store, and only a load of its own client waits.
    assign check_pending      = |pending_match;
    assign check_pending_open = |(pending_match & ~filled);
    assign check_load_wait    = |(pending_match & (~filled | drop)) | (|(own_match & ~holds));
    assign check_store_wait   = |(pending_match & ~filled);
    assign check_divert       = |(held_match & (drop | frozen)) | (|own_filled);
    assign defer_pending      = |defer_own;

    assign park_wait     = |buffer_wait;
    assign empty         = (valid == 8'd0);
    assign evict_request = |evict_ready;

    // Counts, locks and first-free search
    always @(*) begin
        allocate_index = 3'd0;
        set_count      = {2'd0, check_extra};
        defer_count    = {2'd0, defer_extra};
        set_held       = check_set_clients;
        defer_held     = defer_set_clients;
        keep_bits      = 4'd0;
        free_total     = 4'd0;
        lock_bits      = 4'd0;
        evict_index    = 3'd0;
        read_first     = 3'd0;
        for (slot = 7; slot >= 0; slot = slot - 1) begin
            if (!valid[slot]) begin
                allocate_index = slot[2:0];
                free_total     = free_total + 4'd1;
            end
            if (valid[slot] & (address[slot][7:2] == check_set)) begin
                set_count = set_count + 4'd1;
                if (!line_match[slot]) begin
                    set_held[client[slot]] = 1'b1;
                end
            end
            if (valid[slot] & (address[slot][7:2] == defer_address[7:2])) begin
                defer_count = defer_count + 4'd1;
                if (!defer_line[slot]) begin
                    defer_held[client[slot]] = 1'b1;
                end
            end
            if (keep_match[slot]) begin
                keep_bits[address[slot][1:0]] = 1'b1;
            end
            if (valid[slot] & (address[slot][7:2] == lock_set)) begin
                lock_bits[way[slot]] = 1'b1;
            end
            if (evict_ready[slot]) begin
                evict_index = slot[2:0];
            end
            if (read_ready[slot]) begin
                read_first = slot[2:0];
            end
        end
    end

    // A replay that misses takes its own entry again
    assign allocate_slot  = allocate_again ? again_index : allocate_index;

    assign free_count     = free_total;
    assign lock_mask      = lock_bits;
    assign mark_keep      = keep_bits;

    // Entries kept for each client
    // Each client that holds no entry keeps one free for itself, and a
    // client holds entries of at most one line in a set, so that each keeps
    // a way of every set. Filled entries wait for their own client's response room,
    // so a client that holds its responses could otherwise take every entry,
    // or every way of a set, and another client's load, and a store behind
    // it, would wait for that client too. Loads in S1 and S2 count as
    // entries. The deferred load is checked a cycle ahead, so it also leaves
    // an entry and a way for a load that S0 takes meanwhile.
    genvar holder;
    generate
        for (holder = 0; holder < 4; holder = holder + 1) begin : g_holder
            assign client_held[holder] = |(valid & {client[7] == holder, client[6] == holder, client[5] == holder, client[4] == holder,
                                                    client[3] == holder, client[2] == holder, client[1] == holder, client[0] == holder});
        end
    endgenerate

    assign entry_clients  = client_held | flight_clients;
    assign free_after     = (free_total > {2'd0, flight_count}) ? free_total - {2'd0, flight_count} : 4'd0;
    assign check_others   = {2'd0, ~entry_clients[0]} + {2'd0, ~entry_clients[1]} + {2'd0, ~entry_clients[2]} + {2'd0, ~entry_clients[3]}
                          - {2'd0, ~entry_clients[check_client]};
    assign defer_others   = {2'd0, ~entry_clients[0]} + {2'd0, ~entry_clients[1]} + {2'd0, ~entry_clients[2]} + {2'd0, ~entry_clients[3]}
                          - {2'd0, ~entry_clients[defer_client]};
    assign check_room     = entry_clients[check_client] ? (free_after > {1'b0, check_others}) : (free_after != 4'd0);
    assign check_any      = (free_after != 4'd0) & (set_count < 4'd4);
    // A deferred load that a store of its own client waits for at S0 takes
    // any free entry and way, because the store holds every later request
    // of the slice.
    assign defer_room     = defer_urgent ? (free_after > 4'd1)
                          : entry_clients[defer_client] ? (free_after > {1'b0, defer_others} + 4'd1) : (free_after != 4'd0);

    // The same for each client, to choose the deferred load offered to S0
    generate
        for (holder = 0; holder < 4; holder = holder + 1) begin : g_room
            wire [2:0] others;

            assign others = {2'd0, ~entry_clients[0]} + {2'd0, ~entry_clients[1]} + {2'd0, ~entry_clients[2]} + {2'd0, ~entry_clients[3]}
                          - {2'd0, ~entry_clients[holder]};
            assign client_room[holder] = entry_clients[holder] ? (free_after > {1'b0, others} + 4'd1) : (free_after != 4'd0);
        end
    endgenerate
    assign check_set_busy = (set_count >= 4'd4) | set_held[check_client];
    assign defer_set_busy = (defer_count >= 4'd3) | (defer_held[defer_client] & ~defer_urgent);

    // Victim sector in bank order
    assign evict_bits = evict[evict_index];

    always @(*) begin
        if (evict_bits[0]) begin
            evict_sector = 2'd0;
        end else if (evict_bits[1]) begin
            evict_sector = 2'd1;
        end else if (evict_bits[2]) begin
            evict_sector = 2'd2;
        end else begin
            evict_sector = 2'd3;
        end
    end

    assign evict_address = {victim_tag[evict_index], address[evict_index][7:2], evict_sector};
    assign evict_way     = way[evict_index];
    assign read_address  = address[read_index];

    // Lookups
    assign lookup_address    = address[lookup_index];
    assign lookup_way        = way[lookup_index];
    assign lookup_client     = client[lookup_index];
    assign lookup_id         = id[lookup_index];
    assign lookup_write_failed = write_failed[lookup_index];
    assign status_no_install = no_install[status_index];

    // Next fill read, chosen a cycle ahead so that the buffer's drain
    // distance stays off the S0 grant. The entry taken now is passed over.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_index   <= 3'd0;
        end else begin
            read_request <= |read_ready;
            read_index   <= read_first;
        end
    end

    // Next replay, chosen a cycle ahead so that S0 reads a register. The
    // entry granted now is passed over, whether or not it leaves S0, which
    // keeps the late S0 decision off this choice.
    always @(*) begin
        replay_seen  = 1'b0;
        replay_first = 3'd0;
        for (slot = 7; slot >= 0; slot = slot - 1) begin
            if (replay_ready[slot]) begin
                replay_seen  = 1'b1;
                replay_first = slot[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_request <= 1'b0;
            replay_index   <= 3'd0;
        end else begin
            replay_request <= replay_seen;
            replay_index   <= replay_first;
        end
    end

    assign replay_address = address[replay_index];
    assign replay_client  = client[replay_index];
    assign replay_id      = id[replay_index];
    assign replay_failed  = failed[replay_index];
    assign replay_drop    = drop[replay_index];

    // Entries that hold data of one set, way and sector hold one sector
    assign shared         = |shared_match;

    // Entry fields
    always @(posedge clk) begin
        if (allocate_enable) begin
            address[allocate_slot]     <= allocate_address;
            way[allocate_slot]         <= allocate_way;
            client[allocate_slot]      <= allocate_client;
            id[allocate_slot]          <= allocate_id;
            victim_tag[allocate_slot]  <= allocate_victim_tag;
            park_target[allocate_slot] <= buffer_allocate_pointer - 7'd1;
        end
    end

    // A parked load's read can reach the top after its buffer write has
    // retired there with an error, so the failure is kept here and fails the
    // fill. The acknowledge is registered once, which also catches a load
    // that matched the entry in S1 as the acknowledge freed it.
    always @(posedge clk) begin
        if (!rst_n) begin
            fail_seen <= 1'b0;
        end else begin
            fail_seen <= write_fail_valid;
        end
    end

    always @(posedge clk) begin
        if (write_fail_valid) begin
            fail_address <= write_fail_address;
        end
    end

    // Entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            valid      <= 8'd0;
            park       <= 8'd0;
            read_sent  <= 8'd0;
            no_install <= 8'd0;
            filled     <= 8'd0;
            drop       <= 8'd0;
            frozen     <= 8'd0;
            holds      <= 8'd0;
            failed     <= 8'd0;
            write_failed <= 8'd0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                evict[slot] <= 4'd0;
            end
        end else begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (allocate_enable & (allocate_slot == slot[2:0])) begin
                    valid[slot]      <= 1'b1;
                    park[slot]       <= allocate_park & ~allocate_filled;
                    read_sent[slot]  <= allocate_filled;
                    no_install[slot] <= 1'b0;
                    filled[slot]     <= allocate_filled;
                    drop[slot]       <= 1'b0;
                    frozen[slot]     <= 1'b0;
                    holds[slot]      <= allocate_filled;
                    failed[slot]     <= 1'b0;
                    write_failed[slot] <= fail_seen & (fail_address == allocate_address);
                    evict[slot]      <= allocate_evict;
                end else begin
                    if (fail_seen & valid[slot] & (address[slot] == fail_address)) begin
                        write_failed[slot] <= 1'b1;
                    end
                    if (free_enable & (free_index == slot[2:0])) begin
                        valid[slot] <= 1'b0;
                    end
                    if (read_take & (read_index == slot[2:0])) begin
                        read_sent[slot] <= 1'b1;
                    end
                    if (evict_take & (evict_index == slot[2:0])) begin
                        evict[slot][evict_sector] <= 1'b0;
                    end
                    if (mark_enable & valid[slot] & (address[slot][ADDRESS_BITS-1:2] == mark_line)) begin
                        no_install[slot] <= 1'b1;
                    end
                    if ((mark_enable & keep_match[slot]) | (meet_enable & meet_store & check_divert & held_match[slot])) begin
                        drop[slot] <= 1'b1;
                    end
                    if ((meet_enable & ~meet_store & own_filled[slot]) | (defer_leave & defer_own_filled[slot])) begin
                        frozen[slot] <= 1'b1;
                    end
                    // A fill without room is installed for its replay, also
                    // after a snoop marked it, and then drops the sector.
                    if (filled_enable & (filled_index == slot[2:0])) begin
                        filled[slot] <= 1'b1;
                        failed[slot] <= filled_error;
                        holds[slot]  <= ~filled_error;
                        if (no_install[slot] & ~filled_error) begin
                            drop[slot] <= 1'b1;
                        end
                    end
                    if (replay_take & (replay_index == slot[2:0])) begin
                        filled[slot] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
