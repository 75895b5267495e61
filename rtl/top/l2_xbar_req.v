// =============================================================================
// l2_xbar_req.v : client port registers and request crossbar
// =============================================================================

module l2_xbar_req (
    clk,
    rst_n,
    reset_settled,
    test_enable,
    traffic_stop,
    fabric_reset,
    write_failed,
    client_req_valid,
    client_req_ready,
    client_req_op,
    client_req_addr,
    client_req_wdata,
    client_req_wmask,
    client_req_policy,
    client_req_id,
    slice_req_valid,
    slice_req_ready,
    slice_req_op,
    slice_req_addr,
    slice_req_wdata,
    slice_req_wmask,
    slice_req_policy,
    slice_req_client,
    slice_req_id,
    slice_hold,
    taken_release,
    taken_client,
    rel_start_valid,
    rel_start_id,
    rel_start_error,
    rel_done,
    local_valid,
    local_ready,
    local_id,
    slice_client_hold,
    slice_load_hold,
    request_idle
);

    parameter NUM_SLICES = 8;
    parameter FAR_SLICES = 8'b1001_1001;

    `include "l2_defs.vh"

    // Clock and reset
    input                                clk;
    input                                rst_n;
    input  [NUM_CLIENTS-1:0]             reset_settled;
    input                                test_enable;
    input                                traffic_stop;
    input                                fabric_reset;
    input  [NUM_CLIENTS-1:0]             write_failed;

    // Client ports
    input  [NUM_CLIENTS-1:0]             client_req_valid;
    output [NUM_CLIENTS-1:0]             client_req_ready;
    input  [NUM_CLIENTS*2-1:0]           client_req_op;
    input  [NUM_CLIENTS*ADDR_W-1:0]      client_req_addr;
    input  [NUM_CLIENTS*DATA_W-1:0]      client_req_wdata;
    input  [NUM_CLIENTS*MASK_W-1:0]      client_req_wmask;
    input  [NUM_CLIENTS-1:0]             client_req_policy;
    input  [NUM_CLIENTS*ID_W-1:0]        client_req_id;

    // Slice requests
    output [NUM_SLICES-1:0]              slice_req_valid;
    input  [NUM_SLICES-1:0]              slice_req_ready;
    output [NUM_SLICES*2-1:0]            slice_req_op;
    output [NUM_SLICES*SADDR_W-1:0]      slice_req_addr;
    output [NUM_SLICES*DATA_W-1:0]       slice_req_wdata;
    output [NUM_SLICES*MASK_W-1:0]       slice_req_wmask;
    output [NUM_SLICES-1:0]              slice_req_policy;
    output [NUM_SLICES*CLIENT_W-1:0]     slice_req_client;
    output [NUM_SLICES*ID_W-1:0]         slice_req_id;
    input  [NUM_SLICES-1:0]              slice_hold;

    // Stores and releases taken by each slice
    output reg [NUM_SLICES-1:0]          taken_release;
    output reg [NUM_SLICES*CLIENT_W-1:0] taken_client;

    // Releases
    output reg [NUM_CLIENTS-1:0]         rel_start_valid;
    output reg [NUM_CLIENTS*ID_W-1:0]    rel_start_id;
    output reg [NUM_CLIENTS-1:0]         rel_start_error;
    input  [NUM_CLIENTS-1:0]             rel_done;

    // Error responses for the reserved op
    output [NUM_CLIENTS-1:0]             local_valid;
    input  [NUM_CLIENTS-1:0]             local_ready;
    output [NUM_CLIENTS*ID_W-1:0]        local_id;

    // Request holds from the slices
    input  [NUM_SLICES*NUM_CLIENTS-1:0]  slice_client_hold;
    input  [NUM_SLICES-1:0]              slice_load_hold;

    // Power control
    output                               request_idle;

    localparam [1:0] OP_RESERVED = 2'd3;

    // Port word {op, saddr, wdata, wmask, policy, id}
    localparam PORT_W    = 2 + SADDR_W + DATA_W + MASK_W + 1 + ID_W;
    localparam P_ID      = 0;
    localparam P_POLICY  = P_ID + ID_W;
    localparam P_MASK    = P_POLICY + 1;
    localparam P_DATA    = P_MASK + MASK_W;
    localparam P_ADDR    = P_DATA + DATA_W;
    localparam P_OP      = P_ADDR + SADDR_W;

    // Head word {access, release, reserved, target one-hot, port word}
    localparam HEAD_W     = 3 + NUM_SLICES + PORT_W;
    localparam P_TARGET   = PORT_W;
    localparam P_RESERVED = P_TARGET + NUM_SLICES;
    localparam P_RELEASE  = P_RESERVED + 1;
    localparam P_ACCESS   = P_RELEASE + 1;

    // Slice word {op, saddr, wdata, wmask, policy, client, id}
    localparam REQUEST_W = 2 + SADDR_W + DATA_W + MASK_W + 1 + CLIENT_W + ID_W;
    localparam Q_ID      = 0;
    localparam Q_CLIENT  = Q_ID + ID_W;
    localparam Q_POLICY  = Q_CLIENT + CLIENT_W;
    localparam Q_MASK    = Q_POLICY + 1;
    localparam Q_DATA    = Q_MASK + MASK_W;
    localparam Q_ADDR    = Q_DATA + DATA_W;
    localparam Q_OP      = Q_ADDR + SADDR_W;

    reg  [NUM_CLIENTS-1:0]               port_open;

    wire [NUM_CLIENTS-1:0]               head_valid;
    wire [NUM_CLIENTS*REQUEST_W-1:0]     head_word;
    wire [NUM_CLIENTS*NUM_SLICES-1:0]    client_request;
    wire [NUM_SLICES*NUM_CLIENTS-1:0]    slice_grant;
    wire [NUM_SLICES-1:0]                stage_busy;

    genvar c;
    genvar s;

    // Ports open one cycle after traffic, the GPU reset and the fabric reset
    // allow it. Each client has its own copy, beside its port registers.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_open <= {NUM_CLIENTS{1'b0}};
        end else begin
            port_open <= {NUM_CLIENTS{~traffic_stop & ~fabric_reset}};
        end
    end

    // =========================================================================
    // Client port registers
    // =========================================================================

    generate
        for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_client
            localparam [CLIENT_W-1:0] CLIENT = c;

            wire                  port_valid;
            wire                  port_ready;
            wire [1:0]            port_op;
            wire [SLICE_W-1:0]    port_slice;
            wire [NUM_SLICES-1:0] port_target;
            wire [HEAD_W-1:0]     port_word;
            wire [HEAD_W-1:0]     head;
            wire                  head_ready;
            wire [1:0]            op;
            wire [NUM_SLICES-1:0] target;
            wire                  access;
            wire                  release_head;
            wire                  error_head;
            wire [NUM_SLICES-1:0] granted;
            wire [NUM_SLICES-1:0] taken_next;
            wire                  release_sent;
            wire                  release_accept;
            wire                  release_charge;
            wire [1:0]            waiting_kept;
            wire [1:0]            waiting_added;
            wire [1:0]            waiting_next;
            reg  [NUM_SLICES-1:0] taken;
            reg                   release_busy;
            reg  [1:0]            release_waiting;
            reg  [1:0]            release_charged;

            // The slice bits leave the address here, and the target slice is
            // decoded on the way in, off the arbitration path.
            assign port_op     = client_req_op[2*c +: 2];
            assign port_slice  = client_req_addr[ADDR_W*c + 7 +: SLICE_W];
            assign port_target = {{(NUM_SLICES-1){1'b0}}, 1'b1} << port_slice;

            assign port_word = {(port_op == OP_LOAD) | (port_op == OP_STORE),
                                port_op == OP_RELEASE,
                                port_op == OP_RESERVED,
                                port_target,
                                port_op,
                                client_req_addr[ADDR_W*c + SET_LSB +: ADDR_W - SET_LSB],
                                client_req_addr[ADDR_W*c + 5 +: 2],
                                client_req_wdata[DATA_W*c +: DATA_W],
                                client_req_wmask[MASK_W*c +: MASK_W],
                                client_req_policy[c],
                                client_req_id[ID_W*c +: ID_W]};

            // Ready drops at once with the reset pin and stays low until the reset has acted
            assign port_valid          = client_req_valid[c] & port_open[c] & reset_settled[c];
            assign client_req_ready[c] = port_ready & port_open[c] & reset_settled[c];

            // The flags, target and op steer the slice arbiters, so they
            // stay on the free clock
            l2_skid_buffer #(
                .WIDTH     (HEAD_W),
                .FREE_BITS (3 + NUM_SLICES + 2)
            ) u_port (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (port_valid),
                .in_ready    (port_ready),
                .in_data     (port_word),
                .out_valid   (head_valid[c]),
                .out_ready   (head_ready),
                .out_data    (head)
            );

            // Head fields
            assign op           = head[P_OP +: 2];
            assign target       = head[P_TARGET +: NUM_SLICES];
            assign access       = head_valid[c] & head[P_ACCESS];
            assign release_head = head_valid[c] & head[P_RELEASE];
            assign error_head   = head_valid[c] & head[P_RESERVED];

            assign head_word[REQUEST_W*c +: REQUEST_W] = {op,
                                                          head[P_ADDR +: SADDR_W],
                                                          head[P_DATA +: DATA_W],
                                                          head[P_MASK +: MASK_W],
                                                          head[P_POLICY],
                                                          CLIENT,
                                                          head[P_ID +: ID_W]};

            // A release goes to every slice that has not taken it yet
            for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_target
                assign client_request[NUM_SLICES*c + s] = (access & target[s])
                                                        | (release_head & ~release_busy & ~taken[s]);
                assign granted[s] = slice_grant[NUM_CLIENTS*s + c];
            end

            assign taken_next   = taken | granted;
            assign release_sent = release_head & (&taken_next);
            assign head_ready   = (access & (|granted)) | release_sent | (error_head & local_ready[c]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    taken <= {NUM_SLICES{1'b0}};
                end else if (head_ready) begin
                    taken <= {NUM_SLICES{1'b0}};
                end else if (release_head) begin
                    taken <= taken_next;
                end
            end

            // One release per client is open at a time
            always @(posedge clk) begin
                if (!rst_n) begin
                    release_busy <= 1'b0;
                end else if (release_sent) begin
                    release_busy <= 1'b1;
                end else if (rel_done[c]) begin
                    release_busy <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    rel_start_valid[c] <= 1'b0;
                end else begin
                    rel_start_valid[c] <= release_sent;
                end
            end

            always @(posedge clk) begin
                if (release_sent) begin
                    rel_start_id[ID_W*c +: ID_W] <= head[P_ID +: ID_W];
                end
            end

            // A write failed for this client, or any write lost to a fabric
            // reset, is covered by every release of the client already
            // accepted, including those still in the port.
            assign release_charge = write_failed[c] | fabric_reset;

            // Releases waiting in the port leave in order, so the charged
            // ones are always the oldest and a count is enough.
            // The port's inputs arrive late over the slice row, so both
            // counts are formed first and the accepted release only selects.
            assign release_accept = port_valid & port_ready & (port_op == OP_RELEASE);
            assign waiting_kept   = release_waiting - {1'b0, release_sent};
            assign waiting_added  = waiting_kept + 2'd1;
            assign waiting_next   = release_accept ? waiting_added : waiting_kept;

            always @(posedge clk) begin
                if (!rst_n) begin
                    release_waiting <= 2'd0;
                    release_charged <= 2'd0;
                end else begin
                    release_waiting <= waiting_next;
                    if (release_charge) begin
                        release_charged <= waiting_next;
                    end else if (release_sent && release_charged != 2'd0) begin
                        release_charged <= release_charged - 2'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    rel_start_error[c] <= 1'b0;
                end else begin
                    rel_start_error[c] <= release_sent & (release_charge | (release_charged != 2'd0));
                end
            end

            // Reserved op
            assign local_valid[c]           = error_head;
            assign local_id[ID_W*c +: ID_W] = head[P_ID +: ID_W];
        end
    endgenerate

    // =========================================================================
    // Slice arbiters and request stages
    // =========================================================================

    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_slice
            wire [NUM_CLIENTS-1:0] request;
            wire [NUM_CLIENTS-1:0] grant;
            wire                   stage_ready;
            wire                   stage_take;
            wire                   stage_valid;
            wire [REQUEST_W-1:0]   stage_word;
            wire [REQUEST_W-1:0]   slice_word;
            wire                   slice_take;
            reg  [REQUEST_W-1:0]   granted_word;
            reg                    hold;
            integer                k;

            reg  [NUM_CLIENTS-1:0] client_held;
            reg                    load_held;
            reg  [NUM_CLIENTS-1:0] load_spent;
            wire [NUM_CLIENTS-1:0] load_grant;

            // The slice's holds are registered once more beside the arbiter,
            // and the slice sizes its queue of deferred loads for that delay.
            always @(posedge clk) begin
                if (!rst_n) begin
                    client_held <= {NUM_CLIENTS{1'b0}};
                    load_held   <= 1'b0;
                end else begin
                    client_held <= slice_client_hold[NUM_CLIENTS*s +: NUM_CLIENTS];
                    load_held   <= slice_load_hold[s];
                end
            end

            // A held client gets nothing into this slice. While loads are
            // held each client gets one more load in, and then only stores
            // and releases, so that a client whose load waits behind another
            // client's responses still reaches its later requests. A release
            // waits here for this slice alone, because each slice takes it
            // separately.
            for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_request
                wire head_load;

                assign head_load     = (head_word[REQUEST_W*c + Q_OP +: 2] == OP_LOAD);
                assign request[c]    = client_request[NUM_SLICES*c + s] & ~client_held[c] & ~(load_held & head_load & load_spent[c]);
                assign load_grant[c] = grant[c] & head_load;
            end

            // Loads granted while the hold is seen, one per client
            always @(posedge clk) begin
                if (!rst_n) begin
                    load_spent <= {NUM_CLIENTS{1'b0}};
                end else if (~load_held) begin
                    load_spent <= {NUM_CLIENTS{1'b0}};
                end else begin
                    load_spent <= load_spent | load_grant;
                end
            end

            assign slice_grant[NUM_CLIENTS*s +: NUM_CLIENTS] = grant;

            // The engine's hold after a fabric reset, copied beside the
            // stage. Requests already in the stage still go to the slice.
            always @(posedge clk) begin
                if (!rst_n) begin
                    hold <= 1'b0;
                end else begin
                    hold <= slice_hold[s];
                end
            end

            // The stage's ready is a register, so the arbiter never waits on the slice
            l2_rr_arbiter #(
                .SIZE (NUM_CLIENTS)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .enable  (stage_ready & ~hold),
                .grant   (grant)
            );

            always @(*) begin
                granted_word = {REQUEST_W{1'b0}};
                for (k = 0; k < NUM_CLIENTS; k = k + 1) begin
                    granted_word = granted_word | ({REQUEST_W{grant[k]}} & head_word[REQUEST_W*k +: REQUEST_W]);
                end
            end

            // The stage's head is a register, so the slice or the far stage
            // takes its request without a multiplexer after the register
            l2_skid_buffer #(
                .WIDTH (REQUEST_W)
            ) u_stage (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (|grant),
                .in_ready    (stage_ready),
                .in_data     (granted_word),
                .out_valid   (stage_valid),
                .out_ready   (stage_take),
                .out_data    (stage_word)
            );

            // Far slices take one more register for the length of the spine,
            // held inverted between the stage's head and the slice
            if (FAR_SLICES[s]) begin : g_far
                wire far_valid;

                l2_pipe_register #(
                    .WIDTH    (REQUEST_W),
                    .INVERTED (1)
                ) u_far_stage (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .test_enable (test_enable),
                    .in_valid    (stage_valid),
                    .in_ready    (stage_take),
                    .in_data     (stage_word),
                    .out_valid   (far_valid),
                    .out_ready   (slice_req_ready[s]),
                    .out_data    (slice_word)
                );

                assign slice_req_valid[s] = far_valid;
                assign stage_busy[s]      = stage_valid | far_valid;
            end else begin : g_near
                assign stage_take         = slice_req_ready[s];
                assign slice_word         = stage_word;
                assign slice_req_valid[s] = stage_valid;
                assign stage_busy[s]      = stage_valid;
            end

            // Releases for the engine's release coverage
            assign slice_take = slice_req_valid[s] & slice_req_ready[s];

            always @(posedge clk) begin
                if (!rst_n) begin
                    taken_release[s] <= 1'b0;
                end else begin
                    taken_release[s] <= slice_take & (slice_word[Q_OP +: 2] == OP_RELEASE);
                end
            end

            always @(posedge clk) begin
                taken_client[CLIENT_W*s +: CLIENT_W] <= slice_word[Q_CLIENT +: CLIENT_W];
            end

            assign slice_req_op[2*s +: 2]                   = slice_word[Q_OP +: 2];
            assign slice_req_addr[SADDR_W*s +: SADDR_W]     = slice_word[Q_ADDR +: SADDR_W];
            assign slice_req_wdata[DATA_W*s +: DATA_W]      = slice_word[Q_DATA +: DATA_W];
            assign slice_req_wmask[MASK_W*s +: MASK_W]      = slice_word[Q_MASK +: MASK_W];
            assign slice_req_policy[s]                      = slice_word[Q_POLICY];
            assign slice_req_client[CLIENT_W*s +: CLIENT_W] = slice_word[Q_CLIENT +: CLIENT_W];
            assign slice_req_id[ID_W*s +: ID_W]             = slice_word[Q_ID +: ID_W];
        end
    endgenerate

    assign request_idle = ~(|head_valid) & ~(|stage_busy);

endmodule
