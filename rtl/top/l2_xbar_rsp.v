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
    parameter FAR_SLICES = 8'b1001_1001;

    `include "l2_defs.vh"

    // Clock and reset
    input                                clk;
    input                                rst_n;
    input                                reset_settled;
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
    localparam SLICE_RSP_W  = CLIENT_W + ID_W + 1 + DATA_W;
    localparam R_DATA       = 0;
    localparam R_ERROR      = R_DATA + DATA_W;
    localparam R_ID         = R_ERROR + 1;
    localparam R_CLIENT     = R_ID + ID_W;

    // Stage word {client one-hot, id, error, rdata}
    localparam STAGE_W      = NUM_CLIENTS + R_CLIENT;

    // Client word {op, id, error, rdata}
    localparam CLIENT_RSP_W = 2 + ID_W + 1 + DATA_W;
    localparam SOURCES      = NUM_SLICES + 2;

    localparam [1:0] OP_RESERVED = 2'd3;

    wire [NUM_SLICES-1:0]               head_valid;
    wire [NUM_SLICES*STAGE_W-1:0]       head_word;
    wire [NUM_CLIENTS*NUM_SLICES-1:0]   client_grant;
    wire [NUM_SLICES-1:0]               slice_busy;
    wire [NUM_CLIENTS-1:0]              client_busy;

    genvar c;
    genvar s;

    // =========================================================================
    // Slice return stages
    // =========================================================================

    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_slice
            wire                   stage_valid;
            wire                   stage_ready;
            wire [SLICE_RSP_W-1:0] stage_word;
            wire [SLICE_RSP_W-1:0] slice_word;
            wire [CLIENT_W-1:0]    stage_client;
            wire [STAGE_W-1:0]     decoded_word;
            wire [NUM_CLIENTS-1:0] grant;

            assign slice_word = {slice_rsp_client[CLIENT_W*s +: CLIENT_W],
                                 slice_rsp_id[ID_W*s +: ID_W],
                                 slice_rsp_error[s],
                                 slice_rsp_rdata[DATA_W*s +: DATA_W]};

            // Far slices take one more register for the length of the spine
            if (FAR_SLICES[s]) begin : g_far
                wire far_valid;
                wire far_ready;

                l2_pair_fifo #(
                    .WIDTH (SLICE_RSP_W)
                ) u_far_stage (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .test_enable (test_enable),
                    .in_valid    (slice_rsp_valid[s]),
                    .in_ready    (slice_rsp_ready[s]),
                    .in_data     (slice_word),
                    .out_valid   (far_valid),
                    .out_ready   (far_ready),
                    .out_data    (stage_word)
                );

                assign stage_valid   = far_valid;
                assign far_ready     = stage_ready;
                assign slice_busy[s] = far_valid | head_valid[s];
            end else begin : g_near
                assign stage_valid        = slice_rsp_valid[s];
                assign stage_word         = slice_word;
                assign slice_rsp_ready[s] = stage_ready;
                assign slice_busy[s]      = head_valid[s];
            end

            // The client is decoded on the way in, off the merge path
            assign stage_client = stage_word[R_CLIENT +: CLIENT_W];
            assign decoded_word = {{{(NUM_CLIENTS-1){1'b0}}, 1'b1} << stage_client, stage_word[R_CLIENT-1:0]};

            l2_pair_fifo #(
                .WIDTH (STAGE_W)
            ) u_stage (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (stage_valid),
                .in_ready    (stage_ready),
                .in_data     (decoded_word),
                .out_valid   (head_valid[s]),
                .out_ready   (|grant),
                .out_data    (head_word[STAGE_W*s +: STAGE_W])
            );

            for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_grant
                assign grant[c] = client_grant[NUM_SLICES*c + s];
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
            reg  [CLIENT_RSP_W-1:0] merged_word;
            integer                 k;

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

            for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_request
                assign request[s] = head_valid[s] & head_word[STAGE_W*s + R_CLIENT + c];
            end

            assign request[NUM_SLICES]     = release_valid;
            assign request[NUM_SLICES + 1] = local_valid[c];

            l2_rr_arbiter #(
                .SIZE (SOURCES)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .enable  (output_ready),
                .grant   (grant)
            );

            assign client_grant[NUM_SLICES*c +: NUM_SLICES] = grant[NUM_SLICES-1:0];
            assign release_ready                            = grant[NUM_SLICES];
            assign local_ready[c]                           = grant[NUM_SLICES + 1];

            always @(*) begin
                merged_word = {CLIENT_RSP_W{1'b0}};
                for (k = 0; k < NUM_SLICES; k = k + 1) begin
                    merged_word = merged_word | ({CLIENT_RSP_W{grant[k]}} & {OP_LOAD, head_word[STAGE_W*k +: R_CLIENT]});
                end
                merged_word = merged_word | ({CLIENT_RSP_W{grant[NUM_SLICES]}} & {OP_RELEASE, release_word, {DATA_W{1'b0}}});
                merged_word = merged_word | ({CLIENT_RSP_W{grant[NUM_SLICES + 1]}} & {OP_RESERVED, local_id[ID_W*c +: ID_W], 1'b1, {DATA_W{1'b0}}});
            end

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
                .out_ready   (client_rsp_ready[c] & reset_settled),
                .out_data    (output_word)
            );

            assign client_rsp_valid[c]                  = output_valid & reset_settled;
            assign client_rsp_op[2*c +: 2]              = output_word[CLIENT_RSP_W-1 -: 2];
            assign client_rsp_id[ID_W*c +: ID_W]        = output_word[DATA_W + 1 +: ID_W];
            assign client_rsp_error[c]                  = output_word[DATA_W];
            assign client_rsp_rdata[DATA_W*c +: DATA_W] = output_word[DATA_W-1:0];
            assign client_busy[c]                       = release_valid | output_valid;
        end
    endgenerate

    assign return_idle = ~(|slice_busy) & ~(|client_busy);

endmodule
