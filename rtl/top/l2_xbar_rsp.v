// =============================================================================
// l2_xbar_rsp.v : return paths from the slices to the clients
// =============================================================================

module l2_xbar_rsp (
    clk,
    rst_n,
    reset_settled,
    test_enable,
    slice_rsp_valid,
    slice_rsp_ready,
    slice_rsp_client,
    slice_rsp_id,
    slice_rsp_rdata,
    slice_rsp_error,
    rel_done_valid,
    rel_done_ready,
    rel_done_id,
    rel_done_error,
    local_valid,
    local_ready,
    local_id,
    client_rsp_valid,
    client_rsp_ready,
    client_rsp_rdata,
    client_rsp_id,
    client_rsp_op,
    client_rsp_error,
    return_idle
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    // Clock and reset
    input                                clk;
    input                                rst_n;
    input  [NUM_CLIENTS-1:0]             reset_settled;
    input                                test_enable;

    // Slice responses
    input  [NUM_SLICES-1:0]              slice_rsp_valid;
    output [NUM_SLICES-1:0]              slice_rsp_ready;
    input  [NUM_SLICES*CLIENT_W-1:0]     slice_rsp_client;
    input  [NUM_SLICES*ID_W-1:0]         slice_rsp_id;
    input  [NUM_SLICES*DATA_W-1:0]       slice_rsp_rdata;
    input  [NUM_SLICES-1:0]              slice_rsp_error;

    // Release responses
    input  [NUM_CLIENTS-1:0]             rel_done_valid;
    output [NUM_CLIENTS-1:0]             rel_done_ready;
    input  [NUM_CLIENTS*ID_W-1:0]        rel_done_id;
    input  [NUM_CLIENTS-1:0]             rel_done_error;

    // Error responses for the reserved op
    input  [NUM_CLIENTS-1:0]             local_valid;
    output [NUM_CLIENTS-1:0]             local_ready;
    input  [NUM_CLIENTS*ID_W-1:0]        local_id;

    // Client ports
    output [NUM_CLIENTS-1:0]             client_rsp_valid;
    input  [NUM_CLIENTS-1:0]             client_rsp_ready;
    output [NUM_CLIENTS*DATA_W-1:0]      client_rsp_rdata;
    output [NUM_CLIENTS*ID_W-1:0]        client_rsp_id;
    output [NUM_CLIENTS*2-1:0]           client_rsp_op;
    output [NUM_CLIENTS-1:0]             client_rsp_error;

    // Power control
    output                               return_idle;

    // Slice word {client, id, error, rdata}
    localparam R_DATA       = 0;
    localparam R_ERROR      = R_DATA + DATA_W;
    localparam R_ID         = R_ERROR + 1;
    localparam R_CLIENT     = R_ID + ID_W;

    // Stage word {client one-hot, id, error, rdata}
    localparam STAGE_W      = NUM_CLIENTS + R_CLIENT;

    // Half word {id, error, rdata}
    localparam HALF_W       = R_CLIENT;

    // Client word {op, id, error, rdata}
    localparam CLIENT_RSP_W = 2 + HALF_W;

    // Each half holds the west or east columns of both rows
    localparam COLUMNS      = NUM_SLICES / 2;
    localparam HALF_COLUMNS = COLUMNS / 2;
    localparam HALF_SLICES  = NUM_SLICES / 2;

    // Output sources: west half, east half, release, reserved op
    localparam SOURCES      = 4;
    localparam S_RELEASE    = 2;
    localparam S_LOCAL      = 3;

    localparam [1:0] OP_RESERVED = 2'd3;

    wire [NUM_SLICES-1:0]               head_valid;
    wire [NUM_SLICES*STAGE_W-1:0]       head_word;
    wire [NUM_SLICES-1:0]               head_ready;
    wire [NUM_CLIENTS*NUM_SLICES-1:0]   slice_grant;
    wire [NUM_CLIENTS*2-1:0]            half_valid;
    wire [NUM_CLIENTS*2-1:0]            half_ready;
    wire [NUM_CLIENTS*2*HALF_W-1:0]     half_word;
    wire [NUM_CLIENTS-1:0]              client_busy;

    genvar c;
    genvar h;
    genvar m;
    genvar s;

    // =========================================================================
    // Slice return stages
    // =========================================================================

    // One stage beside each slice gives the slice a registered ready and
    // puts the response word on a register for the half merges.
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_slice
            wire [CLIENT_W-1:0]    slice_client;
            wire [STAGE_W-1:0]     decoded_word;
            wire [NUM_CLIENTS-1:0] grant;

            // The client is decoded on the way in, off the merge path
            assign slice_client = slice_rsp_client[CLIENT_W*s +: CLIENT_W];
            assign decoded_word = {{{(NUM_CLIENTS-1){1'b0}}, 1'b1} << slice_client,
                                   slice_rsp_id[ID_W*s +: ID_W],
                                   slice_rsp_error[s],
                                   slice_rsp_rdata[DATA_W*s +: DATA_W]};

            l2_skid_buffer #(
                .WIDTH (STAGE_W)
            ) u_stage (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (slice_rsp_valid[s]),
                .in_ready    (slice_rsp_ready[s]),
                .in_data     (decoded_word),
                .out_valid   (head_valid[s]),
                .out_ready   (head_ready[s]),
                .out_data    (head_word[STAGE_W*s +: STAGE_W])
            );

            for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_grant
                assign grant[c] = slice_grant[NUM_SLICES*c + s];
            end

            assign head_ready[s] = |grant;
        end
    endgenerate

    // =========================================================================
    // Half merges
    // =========================================================================

    // Each client takes the four slices of a half through one merge register
    // in that half, so only one return bus per client and half runs along
    // the spine to the client's output register.
    generate
        for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_merge
            for (h = 0; h < 2; h = h + 1) begin : g_half
                wire [HALF_SLICES-1:0] request;
                wire [HALF_SLICES-1:0] grant;
                wire                   merge_ready;
                reg  [HALF_W-1:0]      merged_word;
                integer                k;

                for (m = 0; m < HALF_SLICES; m = m + 1) begin : g_member
                    localparam SLICE = (m / HALF_COLUMNS) * COLUMNS + h * HALF_COLUMNS + (m % HALF_COLUMNS);

                    assign request[m] = head_valid[SLICE] & head_word[STAGE_W*SLICE + R_CLIENT + c];
                    assign slice_grant[NUM_SLICES*c + SLICE] = grant[m];
                end

                l2_rr_arbiter #(
                    .SIZE (HALF_SLICES)
                ) u_arbiter (
                    .clk     (clk),
                    .rst_n   (rst_n),
                    .request (request),
                    .enable  (merge_ready),
                    .grant   (grant)
                );

                always @(*) begin
                    merged_word = {HALF_W{1'b0}};
                    for (k = 0; k < HALF_SLICES; k = k + 1) begin
                        merged_word = merged_word
                                    | ({HALF_W{grant[k]}} & head_word[STAGE_W*((k / HALF_COLUMNS) * COLUMNS + h * HALF_COLUMNS + (k % HALF_COLUMNS)) +: HALF_W]);
                    end
                end

                l2_skid_buffer #(
                    .WIDTH (HALF_W)
                ) u_merge (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .test_enable (test_enable),
                    .in_valid    (|grant),
                    .in_ready    (merge_ready),
                    .in_data     (merged_word),
                    .out_valid   (half_valid[2*c + h]),
                    .out_ready   (half_ready[2*c + h]),
                    .out_data    (half_word[HALF_W*(2*c + h) +: HALF_W])
                );
            end
        end
    endgenerate

    // =========================================================================
    // Client merges and output registers
    // =========================================================================

    generate
        for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_client
            wire                    release_valid;
            wire                    release_ready;
            wire [ID_W:0]           release_word;
            wire [SOURCES-1:0]      request;
            wire [SOURCES-1:0]      grant;
            wire                    output_ready;
            wire                    output_valid;
            wire [CLIENT_RSP_W-1:0] output_word;
            wire [CLIENT_RSP_W-1:0] merged_word;

            // Release answers come from the east column and land here first
            l2_skid_buffer #(
                .WIDTH (ID_W + 1)
            ) u_release_stage (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (rel_done_valid[c]),
                .in_ready    (rel_done_ready[c]),
                .in_data     ({rel_done_id[ID_W*c +: ID_W], rel_done_error[c]}),
                .out_valid   (release_valid),
                .out_ready   (release_ready),
                .out_data    (release_word)
            );

            assign request = {local_valid[c], release_valid, half_valid[2*c +: 2]};

            l2_rr_arbiter #(
                .SIZE (SOURCES)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .enable  (output_ready),
                .grant   (grant)
            );

            assign half_ready[2*c +: 2] = grant[1:0];
            assign release_ready        = grant[S_RELEASE];
            assign local_ready[c]       = grant[S_LOCAL];

            assign merged_word = ({CLIENT_RSP_W{grant[0]}} & {OP_LOAD, half_word[HALF_W*2*c +: HALF_W]})
                               | ({CLIENT_RSP_W{grant[1]}} & {OP_LOAD, half_word[HALF_W*(2*c + 1) +: HALF_W]})
                               | ({CLIENT_RSP_W{grant[S_RELEASE]}} & {OP_RELEASE, release_word, {DATA_W{1'b0}}})
                               | ({CLIENT_RSP_W{grant[S_LOCAL]}} & {OP_RESERVED, local_id[ID_W*c +: ID_W], 1'b1, {DATA_W{1'b0}}});

            // Every client output comes straight from the head register of a
            // skid stage. Valid drops at once with the reset pin, and nothing
            // leaves meanwhile.
            l2_skid_buffer #(
                .WIDTH (CLIENT_RSP_W)
            ) u_output (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (|grant),
                .in_ready    (output_ready),
                .in_data     (merged_word),
                .out_valid   (output_valid),
                .out_ready   (client_rsp_ready[c] & reset_settled[c]),
                .out_data    (output_word)
            );

            assign client_rsp_valid[c]                  = output_valid & reset_settled[c];
            assign client_rsp_op[2*c +: 2]              = output_word[CLIENT_RSP_W-1 -: 2];
            assign client_rsp_id[ID_W*c +: ID_W]        = output_word[DATA_W + 1 +: ID_W];
            assign client_rsp_error[c]                  = output_word[DATA_W];
            assign client_rsp_rdata[DATA_W*c +: DATA_W] = output_word[DATA_W-1:0];
            assign client_busy[c]                       = release_valid | output_valid | (|half_valid[2*c +: 2]);
        end
    endgenerate

    assign return_idle = ~(|head_valid) & ~(|client_busy);

endmodule
