// =============================================================================
// l2_slice.v : one L2 slice with tags, banks and buffer
// =============================================================================

module l2_slice (
    clk_gpu,
    rst_n,
    req_valid,
    req_ready,
    req_op,
    req_addr,
    req_wdata,
    req_wmask,
    req_policy,
    req_client,
    req_id,
    rsp_valid,
    rsp_ready,
    rsp_client,
    rsp_id,
    rsp_rdata,
    rsp_error,
    mem_valid,
    mem_ready,
    mem_type,
    mem_addr,
    mem_wdata,
    mem_wmask,
    mem_poison,
    mem_clients,
    mem_tag,
    fill_valid,
    fill_ready,
    fill_type,
    fill_tag,
    fill_addr,
    fill_rdata,
    fill_error,
    ack_valid,
    ack_tag,
    ack_error,
    ctl_wt_mode,
    ctl_drain,
    ctl_ready,
    ctl_idle,
    ctl_inv_done,
    ctl_client_hold,
    ctl_load_hold,
    scan_en,
    scan_mode,
    scan_in,
    scan_out
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    // =========================================================================
    // Ports
    // =========================================================================

    input                  clk_gpu;
    input                  rst_n;

    input                  req_valid;
    output                 req_ready;
    input  [1:0]           req_op;
    input  [SADDR_W-1:0]   req_addr;
    input  [DATA_W-1:0]    req_wdata;
    input  [MASK_W-1:0]    req_wmask;
    input                  req_policy;
    input  [CLIENT_W-1:0]  req_client;
    input  [ID_W-1:0]      req_id;

    output                 rsp_valid;
    input                  rsp_ready;
    output [CLIENT_W-1:0]  rsp_client;
    output [ID_W-1:0]      rsp_id;
    output [DATA_W-1:0]    rsp_rdata;
    output                 rsp_error;

    output                 mem_valid;
    input                  mem_ready;
    output [1:0]           mem_type;
    output [SADDR_W-1:0]   mem_addr;
    output [DATA_W-1:0]    mem_wdata;
    output [MASK_W-1:0]    mem_wmask;
    output                 mem_poison;
    output [NUM_CLIENTS-1:0] mem_clients;
    output [WTAG_W-1:0]    mem_tag;

    input                  fill_valid;
    output                 fill_ready;
    input                  fill_type;
    input  [2:0]           fill_tag;
    input  [SADDR_W-1:0]   fill_addr;
    input  [DATA_W-1:0]    fill_rdata;
    input                  fill_error;

    input                  ack_valid;
    input  [WTAG_W-1:0]    ack_tag;
    input                  ack_error;

    input                  ctl_wt_mode;
    input                  ctl_drain;
    output reg             ctl_ready;
    output reg             ctl_idle;
    output reg             ctl_inv_done;
    output reg [NUM_CLIENTS-1:0] ctl_client_hold;
    output reg             ctl_load_hold;

    input                  scan_en;
    input                  scan_mode;
    input  [SLICE_CHAINS-1:0] scan_in;
    output [SLICE_CHAINS-1:0] scan_out;

    // =========================================================================
    // Local widths
    // =========================================================================

    localparam REQUEST_W  = 2 + SADDR_W + DATA_W + MASK_W + 1 + CLIENT_W + ID_W;
    localparam FILL_W     = 1 + 3 + SADDR_W + DATA_W + 1;
    localparam RESPONSE_W = CLIENT_W + ID_W + 1 + DATA_W;
    localparam MEMORY_W   = 2 + SADDR_W + DATA_W + MASK_W + 1 + NUM_CLIENTS + WTAG_W;

    // Queue capacity: head register plus three stored entries
    localparam [2:0] QUEUE_CAPACITY = 3'd4;

    // Scan chains are stitched in layout.
    assign scan_out = {SLICE_CHAINS{1'b0}};

    // =========================================================================
    // Input buffers
    // =========================================================================

    wire                  client_valid;
    wire [REQUEST_W-1:0]  client_word;
    wire                  client_take;
    wire                  client_empty;
    wire [1:0]            client_count;
    wire [1:0]            client_op;
    wire [SADDR_W-1:0]    client_address;
    wire [DATA_W-1:0]     client_data;
    wire [MASK_W-1:0]     client_mask;
    wire                  client_policy;
    wire [CLIENT_W-1:0]   client_source;
    wire [ID_W-1:0]       client_id;

    wire                  fill_head_valid;
    wire [FILL_W-1:0]     fill_word;
    wire                  fill_take;
    wire                  fill_empty;
    wire                  fill_head_type;
    wire [2:0]            fill_head_tag;
    wire [SADDR_W-1:0]    fill_head_address;
    wire [DATA_W-1:0]     fill_head_data;
    wire                  fill_head_error;

    wire                  init_done;

    l2_request_buffer #(
        .WIDTH (REQUEST_W)
    ) u_request_buffer (
        .clk         (clk_gpu),
        .rst_n       (rst_n),
        .enable      (init_done),
        .in_valid    (req_valid),
        .in_ready    (req_ready),
        .in_data     ({req_op, req_addr, req_wdata, req_wmask, req_policy, req_client, req_id}),
        .out_valid   (client_valid),
        .out_data    (client_word),
        .out_take    (client_take),
        .empty       (client_empty),
        .count       (client_count)
    );

    assign {client_op, client_address, client_data, client_mask, client_policy, client_source, client_id} = client_word;

    l2_request_buffer #(
        .WIDTH (FILL_W)
    ) u_fill_buffer (
        .clk         (clk_gpu),
        .rst_n       (rst_n),
        .enable      (init_done),
        .in_valid    (fill_valid),
        .in_ready    (fill_ready),
        .in_data     ({fill_type, fill_tag, fill_addr, fill_rdata, fill_error}),
        .out_valid   (fill_head_valid),
        .out_data    (fill_word),
        .out_take    (fill_take),
        .empty       (fill_empty),
        .count       ()
    );

    assign {fill_head_type, fill_head_tag, fill_head_address, fill_head_data, fill_head_error} = fill_word;

    // =========================================================================
    // Stage registers
    // =========================================================================

    // S1: tag compare and bank select
    reg                   s1_valid;
    reg                   s1_load;
    reg                   s1_store;
    reg                   s1_release;
    reg                   s1_fill;
    reg                   s1_respond;
    reg                   s1_replay;
    reg                   s1_drop;
    reg                   s1_divert;
    reg                   s1_permit;
    reg                   s1_snoop;
    reg                   s1_evict;
    reg                   s1_read;
    reg                   s1_drain;
    reg                   s1_walk;
    reg                   s1_marker;
    reg                   s1_trigger;
    reg  [SADDR_W-1:0]    s1_address;
    reg  [DATA_W-1:0]     s1_data;
    reg  [MASK_W-1:0]     s1_mask;
    reg                   s1_full;
    reg                   s1_through;
    reg                   s1_policy;
    reg  [CLIENT_W-1:0]   s1_client;
    reg  [ID_W-1:0]       s1_id;
    reg  [1:0]            s1_way;
    reg  [5:0]            s1_index;
    reg                   s1_error;
    reg  [15:0]           s1_base_valid;
    reg  [15:0]           s1_base_dirty;
    reg  [2:0]            s1_base_lru;
    reg  [3:0]            s1_base_lock;

    // S2: bank data, state update, buffer and miss entry writes
    reg                   s2_valid;
    reg                   s2_load;
    reg                   s2_store;
    reg                   s2_release;
    reg                   s2_fill;
    reg                   s2_respond;
    reg                   s2_replay;
    reg                   s2_drop;
    reg                   s2_shared;
    reg                   s2_divert;
    reg                   s2_permit;
    reg                   s2_snoop;
    reg                   s2_evict;
    reg                   s2_read;
    reg                   s2_drain;
    reg                   s2_walk;
    reg                   s2_marker;
    reg                   s2_trigger;
    reg  [SADDR_W-1:0]    s2_address;
    reg  [DATA_W-1:0]     s2_data;
    reg  [MASK_W-1:0]     s2_mask;
    reg                   s2_full;
    reg                   s2_through;
    reg                   s2_policy;
    reg  [CLIENT_W-1:0]   s2_client;
    reg  [ID_W-1:0]       s2_id;
    reg  [1:0]            s2_way;
    reg  [5:0]            s2_index;
    reg                   s2_error;
    reg                   s2_hit;
    reg                   s2_hit_dirty;
    reg                   s2_tag_error;
    reg                   s2_line_hit;
    reg                   s2_allocate;
    reg                   s2_retry;
    reg  [3:0]            s2_victim_dirty;
    reg  [TAG_W-1:0]      s2_victim_tag;
    reg  [15:0]           s2_state_valid;
    reg  [15:0]           s2_state_dirty;
    reg  [2:0]            s2_state_lru;
    reg  [63:0]           s2_live_match;
    reg                   s2_live_any;
    reg                   s2_open_hit;
    reg  [5:0]            s2_open_index;
    reg                   s2_same_as_s3;

    // S3: memory channel entry
    reg                   s3_valid;
    reg                   s3_evict;
    reg                   s3_read;
    reg                   s3_drain;
    reg                   s3_walk;
    reg                   s3_marker;
    reg  [SADDR_W-1:0]    s3_address;
    reg  [DATA_W-1:0]     s3_data;
    reg  [MASK_W-1:0]     s3_mask;
    reg  [MASK_W-1:0]     s3_parity;
    reg  [5:0]            s3_index;
    reg  [NUM_CLIENTS-1:0] s3_clients;
    reg                   s3_buffer_allocate;
    reg  [5:0]            s3_buffer_index;

    // Field views
    wire [1:0]            s1_sector = s1_address[1:0];
    wire [5:0]            s1_set    = s1_address[7:2];
    wire [TAG_W-1:0]      s1_tag    = s1_address[SADDR_W-1:8];
    wire [1:0]            s2_sector = s2_address[1:0];
    wire [5:0]            s2_set    = s2_address[7:2];
    wire [TAG_W-1:0]      s2_tag    = s2_address[SADDR_W-1:8];
    wire                  s2_walk_dirty;

    // =========================================================================
    // Unit connections
    // =========================================================================

    // Tag array
    wire                  tag_read_enable;
    wire [3:0]            tag_match;
    wire [3:0]            tag_parity_error;
    wire [4*TAG_W-1:0]    tag_way_tag;
    wire                  tag_write;

    // Sector state
    wire [15:0]           state_read_valid;
    wire [15:0]           state_read_dirty;
    wire [2:0]            state_read_lru;
    wire [5:0]            walk_set;
    wire [15:0]           walk_dirty;
    wire                  state_write;
    reg  [15:0]           state_new_valid;
    reg  [15:0]           state_new_dirty;
    reg  [2:0]            state_new_lru;

    // Banks
    reg  [3:0]            bank_enable;
    reg  [3:0]            bank_write;
    reg  [31:0]           bank_address;
    reg  [4*DATA_W-1:0]   bank_write_data;
    wire [4*DATA_W-1:0]   bank_read_data;

    // Write buffer
    wire [63:0]           buffer_live_match;
    wire                  buffer_open_hit;
    wire [5:0]            buffer_open_index;
    wire                  buffer_close_enable;
    wire                  buffer_write;
    wire                  buffer_allocate;
    wire [5:0]            buffer_write_index;
    wire                  buffer_drain_pending;
    wire [5:0]            buffer_drain_index;
    wire [SADDR_W-1:0]    buffer_drain_address;
    wire                  buffer_read_enable;
    wire [DATA_W-1:0]     buffer_read_data;
    wire [MASK_W-1:0]     buffer_read_mask;
    wire [MASK_W-1:0]     buffer_read_parity;
    wire [NUM_CLIENTS-1:0] buffer_read_clients;
    wire [6:0]            buffer_allocate_pointer;
    wire [6:0]            buffer_drain_pointer;
    wire [2:0]            buffer_free_ahead;
    wire                  buffer_over_threshold;
    wire                  buffer_empty;

    // Miss table
    wire                  miss_check_pending;
    wire                  miss_check_set_busy;
    wire [1:0]            miss_check_extra;
    wire [3:0]            miss_free_count;
    wire [3:0]            miss_lock_mask;
    wire                  miss_allocate;
    wire [SADDR_W-1:0]    miss_lookup_address;
    wire [1:0]            miss_lookup_way;
    wire [CLIENT_W-1:0]   miss_lookup_client;
    wire [ID_W-1:0]       miss_lookup_id;
    wire                  miss_no_install;
    wire                  miss_evict_request;
    wire [2:0]            miss_evict_index;
    wire [SADDR_W-1:0]    miss_evict_address;
    wire [1:0]            miss_evict_way;
    wire                  miss_read_request;
    wire [2:0]            miss_read_index;
    wire [SADDR_W-1:0]    miss_read_address;
    wire                  miss_replay_request;
    wire [2:0]            miss_replay_index;
    wire [SADDR_W-1:0]    miss_replay_address;
    wire [CLIENT_W-1:0]   miss_replay_client;
    wire [ID_W-1:0]       miss_replay_id;
    wire                  miss_replay_failed;
    wire                  miss_lookup_write_failed;
    wire [SADDR_W-1:0]    buffer_ack_address;
    wire                  miss_park_wait;
    wire                  miss_empty;
    wire                  miss_check_pending_open;
    wire                  miss_check_load_wait;
    wire                  miss_check_store_wait;
    wire                  miss_check_divert;
    wire                  miss_check_room;
    wire                  miss_check_any;
    wire [3:0]            miss_check_set_clients;
    wire [3:0]            miss_flight_clients;
    wire [1:0]            miss_flight_count;
    wire                  miss_defer_pending;
    wire                  miss_defer_set_busy;
    wire                  miss_defer_room;
    wire [3:0]            miss_defer_set_clients;
    wire                  miss_replay_drop;
    wire [3:0]            miss_mark_keep;
    wire                  miss_shared;
    wire [3:0]            miss_client_room;
    reg  [3:0]            defer_clients;
    wire                  defer_moved;
    wire                  defer_urgent;
    reg                   store_waits_load;
    reg                   defer_popped;
    wire                  miss_meet_enable;
    wire [1:0]            miss_defer_extra;

    // Defer queue
    wire                  defer_push;
    wire                  defer_now;
    wire                  go_defer;
    wire                  defer_room;
    wire                  defer_valid;
    wire [SADDR_W-1:0]    defer_address;
    wire [CLIENT_W-1:0]   defer_client;
    wire [ID_W-1:0]       defer_id;
    wire                  defer_own_match;
    wire                  defer_empty;

    // Drain walker
    wire                  walker_buffer_request;
    wire                  walker_op_request;
    wire [1:0]            walker_way;
    wire [1:0]            walker_sector;
    wire                  walker_marker_request;
    wire [2:0]            walker_marker_source;
    wire                  walker_idle;
    wire                  walker_trigger;
    wire [2:0]            walker_trigger_source;

    // Output queues
    wire                  response_push;
    wire [RESPONSE_W-1:0] response_word;
    wire                  response_empty;
    wire [RESPONSE_W-1:0] response_head;
    wire                  memory_push;
    wire [MEMORY_W-1:0]   memory_word;
    wire                  memory_empty;
    wire [MEMORY_W-1:0]   memory_head;

    // =========================================================================
    // Store retry
    // =========================================================================

    // A full write-back store that misses over a dirty victim waits here. The
    // victim's dirty sectors leave as walk ops, then the store passes S0 again.
    reg                   retry_valid;
    reg  [SADDR_W-1:0]    retry_address;
    reg  [DATA_W-1:0]     retry_data;
    reg  [1:0]            retry_way;
    reg  [CLIENT_W-1:0]   retry_client;
    reg  [3:0]            retry_dirty;
    reg  [1:0]            retry_sector;
    wire                  retry_hold;
    wire                  retry_evict;
    wire [1:0]            retry_bank;
    wire [5:0]            retry_set;

    always @(*) begin
        if (retry_dirty[0]) begin
            retry_sector = 2'd0;
        end else if (retry_dirty[1]) begin
            retry_sector = 2'd1;
        end else if (retry_dirty[2]) begin
            retry_sector = 2'd2;
        end else begin
            retry_sector = 2'd3;
        end
    end

    assign retry_hold  = retry_valid | (s2_valid & s2_retry);
    assign retry_evict = (retry_dirty != 4'd0);
    assign retry_bank  = retry_evict ? retry_sector : retry_address[1:0];
    assign retry_set   = retry_address[7:2];

    // =========================================================================
    // S0 arbitration
    // =========================================================================

    reg  [2:0]            response_used;
    reg  [2:0]            memory_used;
    reg                   trigger_pending;
    reg                   trigger_arm;
    reg  [1:0]            trigger_ahead;

    wire                  tag_busy;
    wire                  partial_s1;
    wire                  response_room;
    wire                  memory_room;
    wire                  memory_spare;
    wire                  s0_kill;
    wire                  s0_retake;
    wire                  s0_go;

    assign tag_busy      = s2_valid & s2_allocate;
    assign partial_s1    = s1_valid & s1_store & ~s1_full;
    assign response_room = (response_used < QUEUE_CAPACITY);
    assign memory_room   = (s1_valid & s1_divert) ? (memory_used < QUEUE_CAPACITY - 3'd1) : (memory_used < QUEUE_CAPACITY);
    assign memory_spare  = (s1_valid & s1_divert) ? (memory_used < QUEUE_CAPACITY - 3'd2) : (memory_used < QUEUE_CAPACITY - 3'd1);

    // Source requests, highest priority first
    wire                  request_fill;
    wire                  request_evict;
    wire                  request_read;
    wire                  request_drain;
    reg                   drain_reason;
    wire                  request_walk;
    wire                  request_marker;
    wire                  request_trigger;
    wire                  request_replay;
    wire                  request_defer;
    wire                  request_client;
    wire                  request_retry;

    assign request_fill    = fill_head_valid;
    assign request_evict   = miss_evict_request;
    assign request_read    = miss_read_request;
    assign request_drain   = buffer_drain_pending & drain_reason;
    assign request_walk    = walker_op_request;
    assign request_marker  = walker_marker_request;
    assign request_trigger = trigger_pending & ~trigger_arm & (trigger_ahead == 2'd0);
    assign request_replay  = miss_replay_request;
    assign request_defer   = defer_valid;
    assign request_client  = client_valid & ~defer_now;

    // The reasons to drain are taken from a register, which keeps the
    // walker's and the miss entries' pointer distances off the S0 grant. A
    // drain can come a cycle late and one entry past its reason, which only
    // writes that entry early.
    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            drain_reason <= 1'b0;
        end else begin
            drain_reason <= buffer_over_threshold | walker_buffer_request | miss_park_wait;
        end
    end

    // The retry comes after the walker's ops and ahead of every later client
    // request, replay and forced drain, from the cycle in which the store
    // reaches S2.
    assign request_retry   = retry_hold;

    // A source that waits for queue room leaves S0 to the sources below it.
    // Every other hold lasts one cycle at most. Victim reads and the store
    // retry are the exception and hold every later source, because a full
    // store to the new line could otherwise overwrite a victim sector in its
    // bank.
    wire                  ready_fill;
    wire                  ready_evict;
    wire                  ready_read;
    wire                  ready_drain;
    wire                  ready_walk;
    wire                  ready_marker;
    wire                  ready_retry;
    wire                  ready_trigger;
    wire                  ready_replay;
    wire                  ready_defer;
    reg                   defer_go;

    assign ready_fill    = request_fill;
    assign ready_evict   = request_evict;
    assign ready_read    = request_read & memory_room;
    assign ready_drain   = request_drain & memory_room;
    assign ready_walk    = request_walk & memory_room;
    assign ready_marker  = request_marker & memory_room;
    assign ready_retry   = request_retry;
    assign ready_trigger = request_trigger;
    assign ready_replay  = request_replay & response_room;
    assign ready_defer   = request_defer & defer_go;

    wire                  grant_fill;
    wire                  grant_evict;
    wire                  grant_read;
    wire                  grant_drain;
    wire                  grant_walk;
    wire                  grant_marker;
    wire                  grant_trigger;
    wire                  grant_replay;
    wire                  grant_defer;
    wire                  grant_client;
    wire                  grant_retry;

    assign grant_fill    = ready_fill;
    assign grant_evict   = ~ready_fill & ready_evict;
    assign grant_read    = ~ready_fill & ~ready_evict & ready_read;
    assign grant_drain   = ~ready_fill & ~ready_evict & ~ready_read & ready_drain;
    assign grant_walk    = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ready_walk;
    assign grant_marker  = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ready_marker;
    assign grant_retry   = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ~ready_marker & ready_retry;
    assign grant_trigger = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ~ready_marker & ~ready_retry & ready_trigger;
    assign grant_replay  = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ~ready_marker & ~ready_retry & ~ready_trigger & ready_replay;
    assign grant_defer   = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ~ready_marker & ~ready_retry & ~ready_trigger & ~ready_replay & ready_defer;
    assign grant_client  = ~ready_fill & ~ready_evict & ~ready_read & ~ready_drain & ~ready_walk & ~ready_marker & ~ready_retry & ~ready_trigger & ~ready_replay & ~ready_defer & request_client;

    // Client request checks
    wire                  client_load;
    wire                  client_store;
    wire [1:0]            client_sector;
    wire [5:0]            client_set;
    wire                  s2_failed;
    wire                  s2_load_miss;
    wire                  s2_pin;
    wire                  s2_take;
    wire                  s2_alloc;
    wire                  s2_bounce;
    wire                  s1_entry;
    wire                  s2_entry;
    wire                  own_pin_ahead;
    wire                  replay_ahead;
    wire                  s2_miss_match;
    wire                  load_pending;
    wire                  load_after;
    wire                  load_wait;
    wire                  defer_behind;
    wire                  store_pending;
    wire                  load_hazard;
    wire [1:0]            stores_in_flight;
    wire                  buffer_room;
    wire                  load_room;
    wire                  queue_owner;
    wire                  client_ok;

    assign client_load      = (client_op == OP_LOAD);
    assign client_store     = (client_op == OP_STORE);
    assign client_sector    = client_address[1:0];
    assign client_set       = client_address[7:2];
    assign s2_failed        = s2_replay & s2_error;
    assign s2_load_miss     = s2_valid & s2_load & ~s2_hit & ~s2_failed;
    assign s2_pin           = s2_valid & s2_load & s2_hit & ~s2_respond & ~s2_failed;
    assign s2_take          = s2_load_miss | s2_pin;
    assign s2_bounce        = s2_take & ~s2_permit & ~s2_replay & defer_room;
    assign s2_alloc         = s2_take & ~s2_bounce;

    // Sector order against waiting loads
    // Every request waits for a fill still on its way. A load also waits
    // behind a filled miss entry of its own client and sector and a deferred
    // load of its own client and sector, and is deferred there, so that no
    // later load of a client reads older data. Another client's filled entry
    // holds neither, since their order is free and the sector is in the
    // bank. A store to the sector of its own client's filled entry is
    // diverted to the buffer (miss table), and waits only for a deferred
    // load of its own client. A load ahead in S1 that misses the same set
    // kills the request at S0. A load of the same client and sector ahead in
    // S1 or S2 that has no response room, and so may take a filled entry,
    // and a replay of the sector ahead, which ends an entry, hold the
    // request until the table shows the outcome.
    assign s2_miss_match    = s2_load_miss & (s2_address == client_address);
    assign defer_behind     = ~defer_empty & defer_own_match;
    assign own_pin_ahead    = (s1_valid & s1_load & ~s1_respond & (s1_address == client_address) & (s1_client == client_source))
                            | (s2_pin & (s2_address == client_address) & (s2_client == client_source));
    assign replay_ahead     = (s1_valid & s1_replay & (s1_address == client_address))
                            | (s2_valid & s2_replay & (s2_address == client_address));
    assign load_pending     = miss_check_pending_open | s2_miss_match | own_pin_ahead;
    assign load_after       = (miss_check_load_wait & ~miss_check_pending_open) | (~defer_empty & defer_own_match);
    assign load_wait        = miss_check_load_wait | s2_miss_match | defer_behind | own_pin_ahead;
    assign store_pending    = miss_check_store_wait | s2_miss_match | defer_behind | own_pin_ahead | replay_ahead;
    assign load_hazard      = tag_busy | (partial_s1 & (s1_sector == client_sector));

    // Loads on their way to a miss entry. A replay takes its own entry again.
    assign s1_entry             = s1_valid & s1_load & ~s1_replay;
    assign s2_entry             = s2_alloc & ~s2_replay;
    assign miss_flight_count    = {1'b0, s1_entry} + {1'b0, s2_entry};
    assign miss_flight_clients  = ({NUM_CLIENTS{s1_entry}} & (4'd1 << s1_client)) | ({NUM_CLIENTS{s2_entry}} & (4'd1 << s2_client));
    assign miss_check_set_clients = {NUM_CLIENTS{s2_entry & (s2_set == client_set) & (s2_address[SADDR_W-1:2] != client_address[SADDR_W-1:2])}}
                                  & (4'd1 << s2_client);

    assign stores_in_flight = {1'b0, s1_valid & s1_store} + {1'b0, s2_valid & buffer_allocate};
    assign miss_check_extra = {1'b0, s1_entry & (s1_set == client_set)} + {1'b0, s2_entry & (s2_set == client_set)};
    assign buffer_room      = (stores_in_flight == 2'd0) ? buffer_free_ahead[0] : ((stores_in_flight == 2'd1) ? (&buffer_free_ahead[1:0]) : (&buffer_free_ahead));

    // A load needs a free miss entry and way, but no response room unless
    // its client's response heads the full queue. One that hits without room
    // takes a filled entry and is answered by its replay, so that a client
    // holding its responses stops no other client's loads short of the bank.
    // Whether its client may take that entry, or one for a miss, is decided
    // here and carried to S2, where a load that needs an entry it may not
    // take goes to the defer queue instead, so that hits with room never
    // wait for the rule. Only a full defer queue lets it take the entry.
    assign queue_owner      = ~response_room & rsp_valid & (rsp_client == client_source);
    assign load_room        = miss_check_any & ~queue_owner;

    assign client_ok = client_load ? (~load_hazard & ~load_wait & load_room)
                     : client_store ? (~tag_busy & ~(partial_s1 & (s1_sector == client_sector)) & ~store_pending & buffer_room
                                       & (memory_spare | ~miss_check_divert))
                     : 1'b1;

    // Deferred loads
    // A load that lacks a free miss entry or a free way in its set, or that
    // waits behind a filled miss entry or a deferred load, can
    // wait on a client that holds its responses, so after 16 cycles it
    // leaves S0 for the defer queue instead. The choice is made a cycle ahead
    // into a register, which keeps it off the late request checks, and the
    // load then leaves without a pipeline slot. While a load is deferred the
    // top grants each client one more load to this slice, so that a client
    // with one load here still reaches its later requests. The twelve
    // entries hold every load that can still arrive: one at S0, one behind
    // it in the request buffer, three in the top's request stages, three
    // granted in the cycles that the hold takes to reach the arbiter through
    // two registers, and one of each client.
    localparam [3:0] DEFER_DELAY = 4'd15;

    reg  [3:0]            defer_wait;
    reg                   defer_armed;
    reg                   defer_took;
    wire                  defer_due;
    wire [5:0]            defer_set;
    wire                  defer_s1_set;
    wire                  defer_s2_set;
    wire                  defer_check;

    assign defer_due  = (defer_wait == DEFER_DELAY) | ~defer_empty;
    assign defer_now  = defer_armed & ~defer_took & defer_room & ~s2_bounce;
    assign defer_push = defer_now | s2_bounce;

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            defer_wait  <= 4'd0;
            defer_armed <= 1'b0;
            defer_took  <= 1'b0;
        end else begin
            if (client_take | ~(client_valid & client_load)) begin
                defer_wait <= 4'd0;
            end else if (defer_wait != DEFER_DELAY) begin
                defer_wait <= defer_wait + 4'd1;
            end
            defer_armed <= init_done & client_valid & client_load & defer_due & ~load_pending
                         & (~(miss_check_any & ~queue_owner) | load_after);
            defer_took  <= client_take;
        end
    end

    // The head of the queue is checked a cycle ahead into a register, with
    // one miss entry and one way of its set to spare for the load that S0
    // takes meanwhile. It waits while its sector has a miss entry. A load of its set in S1 or a load miss of its set in
    // S2 holds it too, and a new head is checked afresh. Sets alone are
    // compared, to keep load off the S1 and S2 addresses.
    assign defer_set        = defer_address[7:2];
    assign defer_s1_set     = s1_entry & (s1_set == defer_set);
    assign defer_s2_set     = s2_entry & (s2_set == defer_set);
    assign miss_defer_extra = {1'b0, defer_s1_set} + {1'b0, defer_s2_set};
    assign miss_defer_set_clients = {NUM_CLIENTS{defer_s2_set & (s2_address[SADDR_W-1:2] != defer_address[SADDR_W-1:2])}} & (4'd1 << s2_client);
    assign defer_check      = defer_valid & ~go_defer & ~defer_popped & miss_defer_room & ~miss_defer_set_busy & ~miss_defer_pending & ~defer_s1_set & ~defer_s2_set;

    // The queue offers the oldest load of a client that may take a miss
    // entry, so that a client that holds its responses, whose loads wait,
    // stops no other client's deferred load. The client whose response
    // heads the full queue waits for room. A store at S0 that waits for a
    // deferred load of its own client and sector has that load offered
    // first.
    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            defer_clients <= {NUM_CLIENTS{1'b0}};
        end else begin
            defer_clients <= miss_client_room & ~({NUM_CLIENTS{~response_room & rsp_valid}} & (4'd1 << rsp_client));
        end
    end

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            store_waits_load <= 1'b0;
        end else begin
            store_waits_load <= client_valid & client_store & defer_behind & ~client_take;
        end
    end


    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            defer_go     <= 1'b0;
            defer_popped <= 1'b0;
        end else begin
            defer_go     <= defer_check & ~defer_moved;
            defer_popped <= go_defer;
        end
    end

    // Other source checks
    wire [1:0]            fill_sector;
    wire                  fill_ok;
    wire                  evict_ok;
    wire                  walk_ok;
    wire                  retry_ok;
    wire                  replay_ok;
    wire                  defer_ok;
    wire                  grant_ok;

    // A data fill never waits for response room. Without it the sector is
    // installed and the miss entry replays its load later.
    assign fill_sector = miss_lookup_address[1:0];
    assign fill_ok     = fill_head_type ? ~tag_busy : ~(partial_s1 & (s1_sector == fill_sector));
    assign evict_ok    = ~(partial_s1 & (s1_sector == miss_evict_address[1:0])) & memory_room;
    assign walk_ok     = ~tag_busy & ~(partial_s1 & (s1_sector == walker_sector));
    assign replay_ok   = ~tag_busy & ~(partial_s1 & (s1_sector == miss_replay_address[1:0]));
    assign defer_ok    = ~tag_busy & ~(partial_s1 & (s1_sector == defer_address[1:0]));

    // A waiting store matches no miss entry: it passed that check when it was
    // taken, and no load or replay has been taken since.
    assign retry_ok    = retry_valid & ~tag_busy & ~(partial_s1 & (s1_sector == retry_bank)) & (retry_evict ? memory_room : buffer_room);

    assign grant_ok = (grant_fill & fill_ok)
                    | (grant_evict & evict_ok)
                    | grant_read
                    | grant_drain
                    | grant_marker
                    | (grant_walk & walk_ok)
                    | grant_trigger
                    | (grant_retry & retry_ok)
                    | (grant_replay & replay_ok)
                    | (grant_defer & defer_ok)
                    | (grant_client & client_ok);

    // The kill retakes only sources that read tags or set state, and the
    // forced drain trigger behind a store retry. A granted drain therefore
    // always leaves S0, and the buffer's merge exclusion, which is taken from
    // the grant, is exact.
    assign s0_go = init_done & grant_ok & ~(s0_kill & (grant_fill | grant_walk | grant_retry | grant_replay | grant_defer | grant_client)) & ~(s0_retake & grant_trigger);

    // Source takes
    wire                  go_fill;
    wire                  go_evict;
    wire                  go_read;
    wire                  go_drain;
    wire                  go_walk;
    wire                  go_marker;
    wire                  go_trigger;
    wire                  go_retry;
    wire                  go_replay;

    assign go_fill     = s0_go & grant_fill;
    assign go_evict    = s0_go & grant_evict;
    assign go_read     = s0_go & grant_read;
    assign go_drain    = s0_go & grant_drain;
    assign go_walk     = s0_go & grant_walk;
    assign go_marker   = s0_go & grant_marker;
    assign go_trigger  = s0_go & grant_trigger;
    assign go_retry    = s0_go & grant_retry;
    assign go_replay   = s0_go & grant_replay;
    assign go_defer    = s0_go & grant_defer;
    assign client_take = (s0_go & grant_client) | defer_now;

    // A client request marks the filled entries of its sector
    assign miss_meet_enable = s0_go & grant_client & (client_load | client_store);
    assign fill_take   = go_fill;

    // S0 operation
    reg                   s0_load;
    reg                   s0_store;
    reg                   s0_release;
    reg                   s0_fill;
    reg                   s0_snoop;
    reg  [SADDR_W-1:0]    s0_address;
    reg  [CLIENT_W-1:0]   s0_client;
    reg  [ID_W-1:0]       s0_id;
    reg  [1:0]            s0_way;
    reg  [5:0]            s0_index;
    wire [DATA_W-1:0]     s0_data;
    wire [5:0]            s0_set;
    wire                  s0_other_set;
    wire [5:0]            s0_source_set;
    wire                  s0_tag_lookup;

    always @(*) begin
        s0_load    = 1'b0;
        s0_store   = 1'b0;
        s0_release = 1'b0;
        s0_fill    = 1'b0;
        s0_snoop   = 1'b0;
        s0_address = client_address;
        s0_client  = client_source;
        s0_id      = client_id;
        s0_way     = 2'd0;
        s0_index   = 6'd0;
        if (grant_fill) begin
            s0_fill    = ~fill_head_type;
            s0_snoop   = fill_head_type;
            s0_address = fill_head_type ? fill_head_address : miss_lookup_address;
            s0_client  = miss_lookup_client;
            s0_id      = miss_lookup_id;
            s0_way     = miss_lookup_way;
            s0_index   = {3'd0, fill_head_tag};
        end else if (grant_evict) begin
            s0_address = miss_evict_address;
            s0_way     = miss_evict_way;
            s0_index   = {3'd0, miss_evict_index};
        end else if (grant_read) begin
            s0_address = miss_read_address;
            s0_index   = {3'd0, miss_read_index};
        end else if (grant_drain) begin
            s0_address = buffer_drain_address;
            s0_index   = buffer_drain_index;
        end else if (grant_walk) begin
            s0_address = {{TAG_W{1'b0}}, walk_set, walker_sector};
            s0_way     = walker_way;
        end else if (grant_marker) begin
            s0_index   = {3'd0, walker_marker_source};
        end else if (grant_retry) begin
            s0_store   = ~retry_evict;
            s0_address = {retry_address[SADDR_W-1:2], retry_bank};
            s0_client  = retry_client;
            s0_way     = retry_way;
        end else if (grant_replay) begin
            s0_load    = 1'b1;
            s0_address = miss_replay_address;
            s0_client  = miss_replay_client;
            s0_id      = miss_replay_id;
            s0_index   = {3'd0, miss_replay_index};
        end else if (grant_defer) begin
            s0_load    = 1'b1;
            s0_address = defer_address;
            s0_client  = defer_client;
            s0_id      = defer_id;
        end else if (grant_client) begin
            s0_load    = client_load;
            s0_store   = client_store;
            s0_release = (client_op == OP_RELEASE);
        end
    end

    // Set state read ahead of the tag compare, with the update written this cycle
    wire                  s0_forward;
    wire [15:0]           s0_state_valid;
    wire [15:0]           s0_state_dirty;
    wire [2:0]            s0_state_lru;
    wire [3:0]            s0_lock;

    assign s0_forward     = s2_valid & state_write & (s2_set == s0_set);
    assign s0_state_valid = s0_forward ? state_new_valid : state_read_valid;
    assign s0_state_dirty = s0_forward ? state_new_dirty : state_read_dirty;
    assign s0_state_lru   = s0_forward ? state_new_lru : state_read_lru;
    assign s0_lock        = miss_lock_mask | ((s2_alloc & (s2_set == s0_set)) ? (4'd1 << s2_way) : 4'd0);

    assign s0_data       = grant_fill ? fill_head_data : (grant_retry ? retry_data : client_data);
    // Only fills and tag lookups use the set state, so the set is chosen
    // from those sources alone to keep the state read short.
    assign s0_other_set  = request_fill | ready_walk | retry_hold | ready_replay | ready_defer;
    assign s0_source_set = request_fill ? (fill_head_type ? fill_head_address[7:2] : miss_lookup_address[7:2])
                         : (ready_walk ? walk_set : (retry_hold ? retry_set : (ready_replay ? miss_replay_address[7:2] : defer_set)));
    assign s0_set        = s0_other_set ? s0_source_set : client_set;
    assign s0_tag_lookup = (grant_fill & fill_head_type) | grant_walk | grant_retry | grant_replay | grant_defer | (grant_client & (client_load | client_store));

    // Forced drain trigger
    // The trigger waits for the client requests that were buffered when the
    // drain came, so that it covers them as a release would.
    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            trigger_pending <= 1'b0;
            trigger_arm     <= 1'b0;
            trigger_ahead   <= 2'd0;
        end else begin
            trigger_pending <= (trigger_pending & ~go_trigger) | ctl_drain;
            trigger_arm     <= ctl_drain;
            if (trigger_arm) begin
                trigger_ahead <= client_count - {1'b0, client_take & ~client_empty};
            end else if (client_take & (trigger_ahead != 2'd0)) begin
                trigger_ahead <= trigger_ahead - 2'd1;
            end
        end
    end

    // Queue reservations
    wire                  reserve_response;
    wire                  release_response;
    wire                  reserve_memory;
    wire                  release_memory;

    assign reserve_response = (((s0_go & grant_client & client_load) | go_defer | (go_fill & ~fill_head_type)) & response_room) | go_replay;
    assign release_response = s2_load_miss & s2_respond;
    // A diverted store reserves its write of a dirty sector from S1, off the
    // late S0 decision. It checks at S0 for two free entries, one for itself
    // and one for the source that S0 may take in the next cycle, and S0
    // counts the reservation of a diverted store in S1 as made.
    assign reserve_memory   = go_evict | go_read | go_drain | go_walk | go_marker | (go_retry & retry_evict);
    assign release_memory   = s2_valid & ((s2_walk & ~s2_walk_dirty) | (s2_store & s2_divert & ~s2_hit_dirty));

    // The late reservation only selects between two sums formed early.
    wire [2:0]            response_base;
    wire [2:0]            memory_base;

    assign response_base = response_used - {2'd0, release_response} - {2'd0, rsp_valid & rsp_ready};
    assign memory_base   = memory_used - {2'd0, release_memory} - {2'd0, mem_valid & mem_ready};

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            response_used <= 3'd0;
            memory_used   <= 3'd0;
        end else begin
            response_used <= reserve_response ? response_base + 3'd1 : response_base;
            memory_used   <= memory_base + {2'd0, reserve_memory} + {2'd0, s1_valid & s1_divert};
        end
    end

    // S0 to S1
    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_go;
        end
    end

    always @(posedge clk_gpu) begin
        s1_load    <= s0_load;
        s1_store   <= s0_store;
        s1_release <= s0_release;
        s1_fill    <= s0_fill;
        s1_respond <= response_room;
        s1_replay  <= grant_replay;
        s1_drop    <= grant_replay & miss_replay_drop;
        s1_divert  <= grant_client & client_store & miss_check_divert;
        s1_permit  <= ~grant_client | (miss_check_room & ~miss_check_set_busy);
        s1_snoop   <= s0_snoop;
        s1_evict   <= grant_evict;
        s1_read    <= grant_read;
        s1_drain   <= grant_drain;
        s1_walk    <= grant_walk | (grant_retry & retry_evict);
        s1_marker  <= grant_marker;
        s1_trigger <= grant_trigger;
        s1_address <= s0_address;
        s1_data    <= s0_data;
        s1_mask    <= client_mask | {MASK_W{grant_retry}};
        s1_full    <= (&client_mask) | grant_retry;
        s1_through <= (client_policy & ~grant_retry) | ctl_wt_mode | (grant_client & miss_check_divert);
        s1_policy  <= client_policy & ~grant_retry;
        s1_client  <= s0_client;
        s1_id      <= s0_id;
        s1_way     <= s0_way;
        s1_index   <= s0_index;
        s1_error   <= grant_replay ? miss_replay_failed : (fill_head_error | (~fill_head_type & miss_lookup_write_failed));
        s1_base_valid <= s0_state_valid;
        s1_base_dirty <= s0_state_dirty;
        s1_base_lru   <= s0_state_lru;
        s1_base_lock  <= s0_lock;
    end

    // =========================================================================
    // S1 tag compare, victim and bank select
    // =========================================================================

    wire                  state_forward;
    wire [15:0]           s1_state_valid;
    wire [15:0]           s1_state_dirty;
    wire [2:0]            s1_state_lru;
    wire [3:0]            s1_sector_valid;
    wire [3:0]            s1_sector_dirty;
    wire [3:0]            way_empty;
    wire [3:0]            way_dirty;
    wire                  s1_lookup;
    wire                  s1_line_hit;
    wire                  s1_hit;
    wire                  s1_hit_dirty;
    wire                  s1_load_miss;
    wire [3:0]            s1_lock;
    wire [3:0]            candidate;
    wire [3:0]            empty_candidate;
    wire [1:0]            lru_way;
    reg  [3:0]            victim;
    wire [1:0]            victim_code;
    wire                  victim_ok;
    wire                  victim_clean;
    wire [3:0]            victim_dirty;
    wire                  store_new_line;
    wire                  store_allocate;
    wire                  store_retry;
    wire                  load_allocate;
    wire                  s1_allocate;
    wire [3:0]            way_select;
    wire [1:0]            way_code;
    wire [1:0]            s1_way_final;
    wire                  s1_bank_use;
    wire                  s1_bank_write;
    wire                  s1_same_as_s2;
    wire                  s1_live_forward;

    // State as it stands after the update in S2 this cycle
    assign state_forward  = s2_valid & state_write & (s2_set == s1_set);
    assign s1_state_valid = state_forward ? state_new_valid : s1_base_valid;
    assign s1_state_dirty = state_forward ? state_new_dirty : s1_base_dirty;
    assign s1_state_lru   = state_forward ? state_new_lru : s1_base_lru;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way_state
            assign s1_sector_valid[way] = s1_state_valid[4*way + s1_sector];
            assign s1_sector_dirty[way] = s1_state_dirty[4*way + s1_sector];
            assign way_empty[way]       = (s1_state_valid[4*way +: 4] == 4'd0);
            assign way_dirty[way]       = (s1_state_dirty[4*way +: 4] != 4'd0);
        end
    endgenerate

    // Hit
    assign s1_lookup    = s1_load | s1_store | s1_snoop;
    assign s1_line_hit  = |tag_match;
    assign s1_hit       = |(tag_match & s1_sector_valid);
    assign s1_hit_dirty = |(tag_match & s1_sector_dirty);
    assign s1_load_miss = s1_load & ~s1_hit;

    // Victim: an empty way, else the pseudo-LRU way, never a way with a fill on its way
    assign s1_lock         = s1_base_lock | ((s2_alloc & (s2_set == s1_set)) ? (4'd1 << s2_way) : 4'd0);
    assign candidate       = ~s1_lock;
    assign empty_candidate = candidate & way_empty;
    assign lru_way         = s1_state_lru[0] ? {1'b1, s1_state_lru[2]} : {1'b0, s1_state_lru[1]};

    always @(*) begin
        if (empty_candidate[0]) begin
            victim = 4'b0001;
        end else if (empty_candidate[1]) begin
            victim = 4'b0010;
        end else if (empty_candidate[2]) begin
            victim = 4'b0100;
        end else if (empty_candidate[3]) begin
            victim = 4'b1000;
        end else if (candidate[lru_way]) begin
            victim = 4'd1 << lru_way;
        end else if (candidate[0]) begin
            victim = 4'b0001;
        end else if (candidate[1]) begin
            victim = 4'b0010;
        end else if (candidate[2]) begin
            victim = 4'b0100;
        end else begin
            victim = 4'b1000;
        end
    end

    assign victim_code  = {victim[3] | victim[2], victim[3] | victim[1]};
    assign victim_ok    = (candidate != 4'd0);
    assign victim_clean = ~|(victim & way_dirty);
    assign victim_dirty = s1_state_dirty[4*victim_code +: 4];

    // Allocation of a new line
    assign store_new_line = s1_store & s1_full & ~s1_through & ~s1_line_hit & victim_ok;
    assign store_allocate = store_new_line & victim_clean;
    assign store_retry    = store_new_line & ~victim_clean;
    assign load_allocate  = s1_load & ~s1_line_hit & s1_permit;
    assign s1_allocate    = load_allocate | store_allocate;

    // The op behind a new line in the same set read stale tags, and the op
    // behind a load miss could miss the same sector again, so either is taken
    // again. The requests and the trigger behind a store that goes to the
    // retry register are taken again, so that none passes it.
    assign s0_kill   = s1_valid & (((s1_load_miss | (s1_load & ~s1_respond) | store_allocate) & (s0_set == s1_set)) | store_retry);
    assign s0_retake = s1_valid & store_retry;

    // Way and bank controls
    assign way_select    = s1_line_hit ? tag_match : victim;
    assign way_code      = {way_select[3] | way_select[2], way_select[3] | way_select[1]};
    assign s1_way_final  = s1_lookup ? way_code : s1_way;
    assign s1_bank_use   = s1_valid & (s1_load | s1_store | s1_fill | s1_evict | s1_walk);
    assign s1_bank_write = s1_fill | (s1_store & ~s1_divert & s1_full & (s1_hit | (~s1_through & s1_line_hit) | store_allocate));

    // Buffer forward from the store ahead
    assign s1_same_as_s2   = (s1_address == s2_address);
    assign s1_live_forward = s2_valid & buffer_write & s1_same_as_s2;

    // =========================================================================
    // S2 state update, buffer merge, miss allocation, response
    // =========================================================================

    wire [3:0]            s2_position;
    wire                  s2_bank_written;
    wire                  s2_dirty_hit;
    wire                  s2_buffer_need;
    wire                  s2_forward_merge;
    wire                  s2_park;
    wire                  s2_install;
    wire                  s2_partial_write;
    wire [DATA_W-1:0]     s2_bank_data;
    wire [DATA_W-1:0]     s2_bit_mask;
    wire [DATA_W-1:0]     s2_merged;
    wire                  s2_dirty_divert;

    assign s2_position     = {s2_way, s2_sector};
    assign s2_bank_written = ~s2_divert & (s2_hit | (s2_full & ~s2_through & (s2_line_hit | s2_allocate)));
    assign s2_dirty_hit    = s2_hit & s2_hit_dirty;
    assign s2_install      = ~s2_error & (~miss_no_install | ~s2_respond);
    assign s2_walk_dirty   = s2_walk & s2_state_dirty[s2_position];

    // New set state
    always @(*) begin
        state_new_valid = s2_state_valid;
        state_new_dirty = s2_state_dirty;
        state_new_lru   = s2_state_lru;
        if (s2_allocate) begin
            state_new_valid[4*s2_way +: 4] = 4'd0;
            state_new_dirty[4*s2_way +: 4] = 4'd0;
        end
        if (s2_store & s2_bank_written) begin
            state_new_valid[s2_position] = 1'b1;
            state_new_dirty[s2_position] = state_new_dirty[s2_position] | (s2_full & ~s2_through);
        end
        if (s2_fill & s2_install) begin
            state_new_valid[s2_position] = 1'b1;
        end
        if (s2_snoop & s2_line_hit) begin
            state_new_valid[4*s2_way +: 4] = s2_state_valid[4*s2_way +: 4] & (s2_state_dirty[4*s2_way +: 4] | miss_mark_keep);
        end
        if (s2_dirty_divert) begin
            state_new_dirty[s2_position] = 1'b0;
        end
        if (s2_walk) begin
            state_new_dirty[s2_position] = 1'b0;
        end
        if (s2_replay & s2_drop & ~s2_shared & s2_hit & ~s2_state_dirty[s2_position]) begin
            state_new_valid[s2_position] = 1'b0;
        end
        if ((s2_load & s2_line_hit) | s2_allocate | (s2_store & s2_bank_written) | (s2_fill & s2_install)) begin
            if (s2_way[1]) begin
                state_new_lru[0] = 1'b0;
                state_new_lru[2] = ~s2_way[0];
            end else begin
                state_new_lru[0] = 1'b1;
                state_new_lru[1] = ~s2_way[0];
            end
        end
    end

    assign state_write = s2_valid & (s2_load | s2_store | s2_fill | s2_snoop | s2_walk);
    assign tag_write   = s2_valid & s2_allocate;

    // Buffer merge
    // A diverted store over a dirty sector first writes the sector on the
    // memory channel, as the drain walker would, with its owners, and the
    // sector turns clean. The bank no longer takes stores of that sector, so
    // the walker must not write its older bytes after the buffer's.
    assign s2_dirty_divert    = s2_valid & s2_store & s2_divert & s2_hit_dirty;
    assign s2_buffer_need     = s2_divert | ((s2_through | ~s2_full) ? ~s2_dirty_hit : ~s2_bank_written);
    assign s2_forward_merge   = s3_valid & s3_buffer_allocate & s2_same_as_s3;
    assign buffer_write       = s2_valid & s2_store & ~s2_retry & (s2_open_hit | s2_forward_merge | s2_buffer_need);
    assign buffer_allocate    = buffer_write & ~s2_open_hit & ~s2_forward_merge;
    assign buffer_write_index = s2_open_hit ? s2_open_index : s3_buffer_index;
    assign s2_park            = s2_load_miss & s2_live_any & s2_alloc;
    assign buffer_close_enable = buffer_allocate | s2_park;

    // Partial store write-back into its bank
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < MASK_W; byte_index = byte_index + 1) begin : g_merge
            assign s2_bit_mask[8*byte_index +: 8] = {8{s2_mask[byte_index]}};
        end
    endgenerate

    assign s2_bank_data     = bank_read_data[DATA_W*s2_sector +: DATA_W];
    assign s2_merged        = (s2_bank_data & ~s2_bit_mask) | (s2_data & s2_bit_mask);
    assign s2_partial_write = s2_valid & s2_store & ~s2_full & s2_hit & ~s2_divert;

    // Miss entry, filled at once for a hit without response room
    assign miss_allocate = s2_alloc;

    // Drain triggers in pipeline order
    assign walker_trigger        = s2_valid & (s2_release | s2_trigger);
    assign walker_trigger_source = s2_release ? {1'b0, s2_client} : SRC_DRAIN;

    // Response
    // A hit on a tag word with bad parity answers with the error bit, and so
    // does the replay of a failed fill.
    assign response_push = s2_valid & s2_respond & ((s2_load & (s2_hit | s2_failed)) | s2_fill);
    assign response_word = {s2_client, s2_id, s2_fill ? s2_error : (s2_tag_error | s2_failed), s2_fill ? s2_data : s2_bank_data};

    // Owners of dirty sectors
    // Each dirty sector keeps the clients whose stores it holds, so that a
    // failed write-back is charged to them alone. A store that makes a clean
    // sector dirty writes the whole field, and one into a dirty sector adds
    // its client. Write-outs read the field at S1, and a store in S2 of the
    // same cycle is forwarded.
    wire                  owner_write;
    wire [3:0]            owner_bit;
    wire [63:0]           owner_field_mask;
    wire [63:0]           owner_field_data;
    wire                  owner_read;
    wire [63:0]           owner_read_data;
    wire [3:0]            owner_stored;
    reg                   owner_forward;
    reg  [3:0]            owner_forward_mask;
    reg  [3:0]            owner_forward_data;
    wire [NUM_CLIENTS-1:0] sector_owners;

    assign owner_bit        = 4'd1 << s2_client;
    assign owner_write      = s2_valid & s2_store & s2_bank_written & state_new_dirty[s2_position];
    assign owner_field_mask = {60'd0, (s2_state_dirty[s2_position] & ~s2_allocate & ~s2_full) ? owner_bit : 4'hf} << {s2_position, 2'b00};
    assign owner_field_data = {60'd0, owner_bit} << {s2_position, 2'b00};
    assign owner_read       = s1_valid & (s1_evict | s1_walk | s1_divert);

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            owner_forward <= 1'b0;
        end else begin
            owner_forward <= owner_write & (s2_set == s1_set) & (s2_position == {s1_way, s1_sector});
        end
    end

    always @(posedge clk_gpu) begin
        owner_forward_mask <= owner_field_mask[{s2_position, 2'b00} +: 4];
        owner_forward_data <= owner_bit;
    end

    assign owner_stored  = owner_read_data[{s2_position, 2'b00} +: 4];
    assign sector_owners = owner_forward ? ((owner_stored & ~owner_forward_mask) | (owner_forward_data & owner_forward_mask)) : owner_stored;

    l2_owner_ram u_owner_ram (
        .clk           (clk_gpu),
        .read_enable   (owner_read),
        .read_address  (s1_set),
        .read_data     (owner_read_data),
        .write_enable  (owner_write),
        .write_address (s2_set),
        .write_data    (owner_field_data),
        .write_mask    (owner_field_mask)
    );

    // Retry register
    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
            retry_dirty <= 4'd0;
        end else if (s2_valid & s2_retry) begin
            retry_valid <= 1'b1;
            retry_dirty <= s2_victim_dirty;
        end else if (go_retry & retry_evict) begin
            retry_dirty[retry_sector] <= 1'b0;
        end else if (go_retry) begin
            retry_valid <= 1'b0;
        end
    end

    always @(posedge clk_gpu) begin
        if (s2_valid & s2_retry) begin
            retry_address <= s2_address;
            retry_data    <= s2_data;
            retry_way     <= s2_way;
            retry_client  <= s2_client;
        end
    end

    // =========================================================================
    // Bank port
    // =========================================================================

    integer bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (s2_partial_write & (s2_sector == bank[1:0])) begin
                bank_enable[bank]                      = 1'b1;
                bank_write[bank]                       = 1'b1;
                bank_address[8*bank +: 8]              = {s2_set, s2_way};
                bank_write_data[DATA_W*bank +: DATA_W] = s2_merged;
            end else begin
                bank_enable[bank]                      = s1_bank_use & (s1_sector == bank[1:0]);
                bank_write[bank]                       = s1_bank_write;
                bank_address[8*bank +: 8]              = {s1_set, s1_way_final};
                bank_write_data[DATA_W*bank +: DATA_W] = s1_data;
            end
        end
    end

    // =========================================================================
    // S1 to S2 and S2 to S3
    // =========================================================================

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk_gpu) begin
        s2_load         <= s1_load;
        s2_store        <= s1_store;
        s2_release      <= s1_release;
        s2_fill         <= s1_fill;
        s2_respond      <= s1_respond;
        s2_replay       <= s1_replay;
        s2_drop         <= s1_drop;
        s2_shared       <= miss_shared;
        s2_divert       <= s1_divert;
        s2_permit       <= s1_permit;
        s2_snoop        <= s1_snoop;
        s2_evict        <= s1_evict;
        s2_read         <= s1_read;
        s2_drain        <= s1_drain;
        s2_walk         <= s1_walk;
        s2_marker       <= s1_marker;
        s2_trigger      <= s1_trigger;
        s2_address      <= s1_walk ? {tag_way_tag[TAG_W*s1_way +: TAG_W], s1_address[7:0]} : s1_address;
        s2_data         <= s1_data;
        s2_mask         <= s1_mask;
        s2_full         <= s1_full;
        s2_through      <= s1_through;
        s2_policy       <= s1_policy;
        s2_client       <= s1_client;
        s2_id           <= s1_id;
        s2_way          <= s1_way_final;
        s2_index        <= s1_index;
        s2_error        <= s1_error;
        s2_hit          <= s1_hit;
        s2_hit_dirty    <= s1_hit_dirty;
        s2_tag_error    <= |(tag_match & tag_parity_error);
        s2_line_hit     <= s1_line_hit;
        s2_allocate     <= s1_valid & s1_allocate;
        s2_retry        <= s1_valid & store_retry;
        s2_victim_dirty <= victim_dirty;
        s2_victim_tag   <= tag_way_tag[TAG_W*victim_code +: TAG_W];
        s2_state_valid  <= s1_state_valid;
        s2_state_dirty  <= s1_state_dirty;
        s2_state_lru    <= s1_state_lru;
        s2_live_match   <= buffer_live_match;
        s2_live_any     <= (buffer_live_match != 64'd0) | s1_live_forward;
        s2_open_hit     <= buffer_open_hit;
        s2_open_index   <= buffer_open_index;
        s2_same_as_s3   <= s1_same_as_s2;
    end

    always @(posedge clk_gpu) begin
        s3_evict           <= s2_evict;
        s3_read            <= s2_read;
        s3_drain           <= s2_drain;
        s3_walk            <= s2_walk_dirty | s2_dirty_divert;
        s3_marker          <= s2_marker;
        s3_address         <= s2_address;
        s3_data            <= s2_drain ? buffer_read_data : s2_bank_data;
        s3_mask            <= s2_drain ? buffer_read_mask : {MASK_W{1'b1}};
        s3_parity          <= buffer_read_parity;
        s3_index           <= s2_index;
        s3_clients         <= s2_drain ? buffer_read_clients : (sector_owners & {NUM_CLIENTS{s2_evict | s2_walk | s2_divert}});
        s3_buffer_allocate <= buffer_allocate;
        s3_buffer_index    <= buffer_allocate_pointer[5:0];
    end

    // =========================================================================
    // S3 memory channel entry
    // =========================================================================

    wire [MASK_W-1:0]     s3_byte_error;
    wire [MASK_W-1:0]     s3_write_mask;
    wire [DATA_W-1:0]     s3_write_data;
    wire                  s3_poison;
    wire [1:0]            s3_type;
    wire [WTAG_W-1:0]     s3_tag;

    generate
        for (byte_index = 0; byte_index < MASK_W; byte_index = byte_index + 1) begin : g_parity
            assign s3_byte_error[byte_index] = s3_mask[byte_index] & ((^s3_data[8*byte_index +: 8]) ^ s3_parity[byte_index]);
        end
    endgenerate

    // Bytes outside the mask leave as zero, because a buffer entry may never
    // have written them.
    assign s3_write_mask = s3_mask & {MASK_W{~(s3_read | s3_marker)}};

    generate
        for (byte_index = 0; byte_index < MASK_W; byte_index = byte_index + 1) begin : g_write_data
            assign s3_write_data[8*byte_index +: 8] = s3_data[8*byte_index +: 8] & {8{s3_write_mask[byte_index]}};
        end
    endgenerate

    assign s3_poison   = s3_drain & (s3_byte_error != {MASK_W{1'b0}});
    assign s3_type     = s3_read ? MEM_READ : (s3_marker ? MEM_MARKER : MEM_WRITE);
    assign s3_tag      = s3_drain ? {1'b1, s3_index} : {4'd0, s3_index[2:0] & {3{s3_read | s3_marker}}};
    assign memory_push = s3_valid & (s3_evict | s3_read | s3_drain | s3_walk | s3_marker);
    assign memory_word = {s3_type, s3_address & {SADDR_W{~s3_marker}}, s3_write_data, s3_write_mask, s3_poison, s3_clients, s3_tag};

    // =========================================================================
    // Units
    // =========================================================================

    assign tag_read_enable = s0_tag_lookup & ~tag_busy;

    l2_tag_array #(
        .TAG_BITS (TAG_W)
    ) u_tag_array (
        .clk          (clk_gpu),
        .rst_n        (rst_n),
        .read_enable  (tag_read_enable),
        .read_set     (s0_set),
        .write_enable (tag_write),
        .write_set    (s2_set),
        .write_way    (s2_way),
        .write_tag    (s2_tag),
        .write_policy (s2_policy),
        .compare_tag  (s1_tag),
        .match        (tag_match),
        .parity_error (tag_parity_error),
        .way_tag      (tag_way_tag),
        .init_done    (init_done)
    );

    l2_sector_state u_sector_state (
        .clk          (clk_gpu),
        .rst_n        (rst_n),
        .read_set     (s0_set),
        .read_valid   (state_read_valid),
        .read_dirty   (state_read_dirty),
        .read_lru     (state_read_lru),
        .walk_set     (walk_set),
        .walk_dirty   (walk_dirty),
        .write_enable (state_write),
        .write_set    (s2_set),
        .write_valid  (state_new_valid),
        .write_dirty  (state_new_dirty),
        .write_lru    (state_new_lru)
    );

    l2_data_banks u_data_banks (
        .clk             (clk_gpu),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    assign buffer_read_enable = s1_valid & s1_drain;

    l2_write_buffer #(
        .ADDRESS_BITS (SADDR_W)
    ) u_write_buffer (
        .clk              (clk_gpu),
        .rst_n            (rst_n),
        .match_address    (s1_address),
        .exclude_drain    (grant_drain),
        .close_enable     (buffer_close_enable),
        .close_vector     (s2_live_match),
        .live_match       (buffer_live_match),
        .open_hit         (buffer_open_hit),
        .open_index       (buffer_open_index),
        .write_enable     (buffer_write),
        .write_allocate   (buffer_allocate),
        .write_index      (buffer_write_index),
        .write_data       (s2_data),
        .write_byte_mask  (s2_mask),
        .write_address    (s2_address),
        .write_client     (s2_client),
        .drain_pending    (buffer_drain_pending),
        .drain_index      (buffer_drain_index),
        .drain_address    (buffer_drain_address),
        .drain_take       (go_drain),
        .read_enable      (buffer_read_enable),
        .read_index       (s1_index),
        .read_data        (buffer_read_data),
        .read_byte_mask   (buffer_read_mask),
        .read_parity      (buffer_read_parity),
        .read_clients     (buffer_read_clients),
        .ack_valid        (ack_valid),
        .ack_tag          (ack_tag),
        .ack_address      (buffer_ack_address),
        .allocate_pointer (buffer_allocate_pointer),
        .drain_pointer    (buffer_drain_pointer),
        .free_ahead       (buffer_free_ahead),
        .over_threshold   (buffer_over_threshold),
        .empty            (buffer_empty)
    );

    l2_miss_table #(
        .ADDRESS_BITS (SADDR_W),
        .TAG_BITS     (TAG_W)
    ) u_miss_table (
        .clk                     (clk_gpu),
        .rst_n                   (rst_n),
        .check_address           (client_address),
        .check_client            (client_source),
        .check_pending           (miss_check_pending),
        .check_pending_open      (miss_check_pending_open),
        .check_load_wait         (miss_check_load_wait),
        .check_store_wait        (miss_check_store_wait),
        .check_divert            (miss_check_divert),
        .check_set               (client_set),
        .check_extra             (miss_check_extra),
        .check_set_clients       (miss_check_set_clients),
        .check_set_busy          (miss_check_set_busy),
        .check_room              (miss_check_room),
        .check_any               (miss_check_any),
        .free_count              (miss_free_count),
        .flight_clients          (miss_flight_clients),
        .flight_count            (miss_flight_count),
        .defer_address           (defer_address),
        .defer_client            (defer_client),
        .defer_extra             (miss_defer_extra),
        .defer_set_clients       (miss_defer_set_clients),
        .defer_urgent            (defer_urgent),
        .defer_pending           (miss_defer_pending),
        .defer_set_busy          (miss_defer_set_busy),
        .defer_room              (miss_defer_room),
        .client_room             (miss_client_room),
        .lock_set                (s0_set),
        .lock_mask               (miss_lock_mask),
        .allocate_enable         (miss_allocate),
        .allocate_address        (s2_address),
        .allocate_way            (s2_way),
        .allocate_client         (s2_client),
        .allocate_id             (s2_id),
        .allocate_evict          (s2_allocate ? s2_victim_dirty : 4'd0),
        .allocate_victim_tag     (s2_victim_tag),
        .allocate_park           (s2_live_any),
        .allocate_filled         (s2_pin & s2_alloc),
        .allocate_again          (s2_replay),
        .again_index             (s2_index[2:0]),
        .buffer_allocate_pointer (buffer_allocate_pointer),
        .buffer_drain_pointer    (buffer_drain_pointer),
        .write_fail_valid        (ack_valid & ack_tag[6] & ack_error),
        .write_fail_address      (buffer_ack_address),
        .lookup_index            (fill_head_tag),
        .lookup_address          (miss_lookup_address),
        .lookup_way              (miss_lookup_way),
        .lookup_client           (miss_lookup_client),
        .lookup_id               (miss_lookup_id),
        .lookup_write_failed     (miss_lookup_write_failed),
        .status_index            (s2_index[2:0]),
        .status_no_install       (miss_no_install),
        .free_enable             (s2_valid & ((s2_fill & s2_respond) | (s2_replay & ~s2_load_miss))),
        .free_index              (s2_index[2:0]),
        .filled_enable           (s2_valid & s2_fill & ~s2_respond),
        .filled_index            (s2_index[2:0]),
        .filled_error            (s2_error),
        .replay_request          (miss_replay_request),
        .replay_index            (miss_replay_index),
        .replay_address          (miss_replay_address),
        .replay_client           (miss_replay_client),
        .replay_id               (miss_replay_id),
        .replay_failed           (miss_replay_failed),
        .replay_drop             (miss_replay_drop),
        .shared_index            (s1_index[2:0]),
        .shared                  (miss_shared),
        .replay_grant            (grant_replay),
        .replay_take             (go_replay),
        .mark_enable             (s2_valid & s2_snoop),
        .mark_line               (s2_address[SADDR_W-1:2]),
        .mark_keep               (miss_mark_keep),
        .meet_enable             (miss_meet_enable),
        .meet_store              (client_store),
        .defer_leave             (go_defer),
        .evict_request           (miss_evict_request),
        .evict_index             (miss_evict_index),
        .evict_address           (miss_evict_address),
        .evict_way               (miss_evict_way),
        .evict_take              (go_evict),
        .read_request            (miss_read_request),
        .read_index              (miss_read_index),
        .read_address            (miss_read_address),
        .read_take               (go_read),
        .park_wait               (miss_park_wait),
        .empty                   (miss_empty)
    );

    l2_defer_queue #(
        .ADDRESS_BITS (SADDR_W),
        .DEPTH        (12),
        .POINTER_BITS (4)
    ) u_defer_queue (
        .clk           (clk_gpu),
        .rst_n         (rst_n),
        .push          (defer_push),
        .push_address  (s2_bounce ? s2_address : client_address),
        .push_client   (s2_bounce ? s2_client : client_source),
        .push_id       (s2_bounce ? s2_id : client_id),
        .room          (defer_room),
        .ready_clients (defer_clients),
        .urgent        (store_waits_load & client_valid & client_store),
        .head_checked  (defer_go),
        .head_valid    (defer_valid),
        .head_urgent   (defer_urgent),
        .head_address  (defer_address),
        .head_client   (defer_client),
        .head_id       (defer_id),
        .head_moved    (defer_moved),
        .pop           (go_defer),
        .check_address (client_address),
        .check_client  (client_source),
        .check_match   (defer_own_match),
        .empty         (defer_empty)
    );

    l2_drain_walker u_drain_walker (
        .clk                     (clk_gpu),
        .rst_n                   (rst_n),
        .trigger_valid           (walker_trigger),
        .trigger_source          (walker_trigger_source),
        .buffer_allocate_pointer (buffer_allocate_pointer),
        .buffer_drain_pointer    (buffer_drain_pointer),
        .buffer_request          (walker_buffer_request),
        .walk_set                (walk_set),
        .set_dirty               (walk_dirty),
        .op_request              (walker_op_request),
        .op_way                  (walker_way),
        .op_sector               (walker_sector),
        .op_take                 (go_walk),
        .marker_request          (walker_marker_request),
        .marker_source           (walker_marker_source),
        .marker_take             (go_marker),
        .idle                    (walker_idle)
    );

    l2_output_queue #(
        .WIDTH (RESPONSE_W)
    ) u_response_queue (
        .clk       (clk_gpu),
        .rst_n     (rst_n),
        .push      (response_push),
        .push_data (response_word),
        .out_ready (rsp_ready),
        .out_valid (rsp_valid),
        .out_data  (response_head),
        .empty     (response_empty)
    );

    assign {rsp_client, rsp_id, rsp_error, rsp_rdata} = response_head;

    l2_output_queue #(
        .WIDTH (MEMORY_W)
    ) u_memory_queue (
        .clk       (clk_gpu),
        .rst_n     (rst_n),
        .push      (memory_push),
        .push_data (memory_word),
        .out_ready (mem_ready),
        .out_valid (mem_valid),
        .out_data  (memory_head),
        .empty     (memory_empty)
    );

    assign {mem_type, mem_addr, mem_wdata, mem_wmask, mem_poison, mem_clients, mem_tag} = memory_head;

    // =========================================================================
    // Control outputs
    // =========================================================================

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            ctl_ready    <= 1'b0;
            ctl_idle     <= 1'b0;
            ctl_inv_done <= 1'b0;
        end else begin
            ctl_ready    <= init_done;
            ctl_idle     <= init_done & client_empty & fill_empty & ~s1_valid & ~s2_valid & ~s3_valid & miss_empty & buffer_empty & response_empty & memory_empty & walker_idle & ~retry_valid & defer_empty & ~trigger_pending & ~trigger_arm & ~ctl_drain;
            ctl_inv_done <= s2_valid & s2_snoop;
        end
    end

    // Request holds for the top's arbiter
    // A client whose response has headed a full response queue for 16 cycles
    // without being taken gets no request into this slice. That is longer
    // than the return merge makes a slice wait for its turn, so only a
    // client that holds rsp_ready is stopped. While a load is deferred each
    // client gets one more load in.
    localparam [3:0] STALL_LIMIT = 4'd15;

    reg  [3:0]            response_stall;
    wire                  response_stuck;
    integer               hold_client;

    assign response_stuck = rsp_valid & ~rsp_ready & ~response_room;

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            response_stall <= 4'd0;
        end else if (~response_stuck) begin
            response_stall <= 4'd0;
        end else if (response_stall != STALL_LIMIT) begin
            response_stall <= response_stall + 4'd1;
        end
    end

    always @(posedge clk_gpu) begin
        if (!rst_n) begin
            ctl_client_hold <= {NUM_CLIENTS{1'b0}};
            ctl_load_hold   <= 1'b0;
        end else begin
            for (hold_client = 0; hold_client < NUM_CLIENTS; hold_client = hold_client + 1) begin
                ctl_client_hold[hold_client] <= response_stuck & (response_stall == STALL_LIMIT) & (rsp_client == hold_client[CLIENT_W-1:0]);
            end
            ctl_load_hold <= ~defer_empty;
        end
    end

endmodule
