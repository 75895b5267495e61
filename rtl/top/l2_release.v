// =============================================================================
// l2_release.v : release engine, write and read tables, snoops
// =============================================================================

module l2_release (
    clk,
    rst_n,
    test_enable,
    merge_valid,
    merge_channel,
    merge_type,
    merge_addr,
    merge_wdata,
    merge_wmask,
    merge_poison,
    merge_clients,
    merge_tag,
    credit_return,
    channel_idle,
    slice_hold,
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
    inv_done,
    taken_release,
    taken_client,
    rel_start_valid,
    rel_start_id,
    rel_start_error,
    rel_done_valid,
    rel_done_ready,
    rel_done_id,
    rel_done_error,
    tx_valid,
    tx_ready,
    tx_opcode,
    tx_txnid,
    tx_addr,
    tx_poison,
    tx_be,
    tx_data,
    snprsp_valid,
    snprsp_ready,
    snprsp_txnid,
    snprsp_resp,
    comp_valid,
    comp_ready,
    comp_txnid,
    comp_error,
    rdat_valid,
    rdat_ready,
    rdat_txnid,
    rdat_error,
    rdat_data,
    snp_valid,
    snp_ready,
    snp_invalidating,
    snp_txnid,
    snp_addr,
    cfg_valid,
    cfg_wt_mode,
    fabric_reset_gpu,
    write_failed,
    mode_wt,
    wt_force,
    drain_start,
    drain_done,
    release_idle,
    slices_off,
    ctl_drain
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    localparam INDEX_W = 5;
    localparam FILL_W  = SLICE_W + 1 + 3 + SADDR_W + DATA_W + 1;
    localparam LINE_W  = SADDR_W - 2 + SLICE_W;
    localparam SOURCES = NUM_CLIENTS + 1;
    localparam DRAIN   = NUM_CLIENTS;

    // Entries that a slice's channel holds at most: four in the slice's
    // memory queue, its pipeline's reservations included, and one in the
    // merge
    localparam [2:0] CHANNEL_ENTRIES = 3'd5;

    // Cycles from a slice's S0 to its channel's idle bit, which covers an
    // entry reserved in the last cycle of a reset
    localparam [2:0] SETTLE_CYCLES   = 3'd4;

    // Each half holds the west or east columns of both rows
    localparam COLUMNS      = NUM_SLICES / 2;
    localparam HALF_COLUMNS = COLUMNS / 2;
    localparam HALF_SLICES  = NUM_SLICES / 2;

    // Snoop states
    localparam [2:0] SNOOP_IDLE     = 3'd0;
    localparam [2:0] SNOOP_MATCH    = 3'd1;
    localparam [2:0] SNOOP_INV_SEND = 3'd2;
    localparam [2:0] SNOOP_INV_WAIT = 3'd3;
    localparam [2:0] SNOOP_DROP     = 3'd4;
    localparam [2:0] SNOOP_RESPOND  = 3'd5;

    input                                clk;
    input                                rst_n;
    input                                test_enable;

    // Slice memory channels, merged by halves
    input      [1:0]                     merge_valid;
    input      [2*HALF_SLICES-1:0]       merge_channel;
    input      [2*2-1:0]                 merge_type;
    input      [2*SADDR_W-1:0]           merge_addr;
    input      [2*DATA_W-1:0]            merge_wdata;
    input      [2*MASK_W-1:0]            merge_wmask;
    input      [1:0]                     merge_poison;
    input      [2*NUM_CLIENTS-1:0]       merge_clients;
    input      [2*WTAG_W-1:0]            merge_tag;
    output reg [NUM_SLICES-1:0]          credit_return;
    input      [NUM_SLICES-1:0]          channel_idle;
    output     [NUM_SLICES-1:0]          slice_hold;

    // Fills and invalidations
    output     [NUM_SLICES-1:0]          fill_valid;
    input      [NUM_SLICES-1:0]          fill_ready;
    output                               fill_type;
    output     [2:0]                     fill_tag;
    output     [SADDR_W-1:0]             fill_addr;
    output     [DATA_W-1:0]              fill_rdata;
    output                               fill_error;

    // Write acknowledges
    output reg [NUM_SLICES-1:0]          ack_valid;
    output reg [WTAG_W-1:0]              ack_tag;
    output reg                           ack_error;
    input      [NUM_SLICES-1:0]          inv_done;

    // Stores and releases as each slice takes them
    input      [NUM_SLICES-1:0]          taken_release;
    input      [NUM_SLICES*CLIENT_W-1:0] taken_client;

    // Releases
    input      [NUM_CLIENTS-1:0]         rel_start_valid;
    input      [NUM_CLIENTS*ID_W-1:0]    rel_start_id;
    input      [NUM_CLIENTS-1:0]         rel_start_error;
    output reg [NUM_CLIENTS-1:0]         rel_done_valid;
    input      [NUM_CLIENTS-1:0]         rel_done_ready;
    output reg [NUM_CLIENTS*ID_W-1:0]    rel_done_id;
    output reg [NUM_CLIENTS-1:0]         rel_done_error;

    // Link requests
    output                               tx_valid;
    input                                tx_ready;
    output reg [3:0]                     tx_opcode;
    output reg [7:0]                     tx_txnid;
    output reg [ADDR_W-1:0]              tx_addr;
    output reg                           tx_poison;
    output reg [MASK_W-1:0]              tx_be;
    output reg [DATA_W-1:0]              tx_data;

    // Snoop responses
    output                               snprsp_valid;
    input                                snprsp_ready;
    output reg [7:0]                     snprsp_txnid;
    output reg [1:0]                     snprsp_resp;

    // Write completions
    input                                comp_valid;
    output                               comp_ready;
    input      [7:0]                     comp_txnid;
    input                                comp_error;

    // Read data
    input                                rdat_valid;
    output                               rdat_ready;
    input      [7:0]                     rdat_txnid;
    input                                rdat_error;
    input      [DATA_W-1:0]              rdat_data;

    // Snoops
    input                                snp_valid;
    output                               snp_ready;
    input                                snp_invalidating;
    input      [7:0]                     snp_txnid;
    input      [ADDR_W-1:0]              snp_addr;

    // Configuration
    input                                cfg_valid;
    input                                cfg_wt_mode;
    input                                fabric_reset_gpu;
    output reg [NUM_CLIENTS-1:0]         write_failed;

    // Power control
    output                               mode_wt;
    input                                wt_force;
    input                                drain_start;
    output                               drain_done;
    output reg                           release_idle;
    input                                slices_off;
    output     [NUM_SLICES-1:0]          ctl_drain;

    genvar  s;
    genvar  c;
    integer k;

    // =========================================================================
    // Memory channel intake
    // =========================================================================

    // Each slice has one held entry. A merge sends an entry only against
    // the held entry's credit, so the entry is free whenever one arrives.
    reg  [2:0]                   settle_count;
    wire                         reads_settled;
    reg  [NUM_SLICES-1:0]        read_fail;
    reg  [2:0]                   fail_count     [0:NUM_SLICES-1];

    reg  [NUM_SLICES-1:0]        hold_valid;
    reg  [NUM_SLICES-1:0]        hold_checked;
    reg  [NUM_SLICES-1:0]        hold_blocked;
    reg  [1:0]                   hold_type      [0:NUM_SLICES-1];
    reg  [SADDR_W-1:0]           hold_address   [0:NUM_SLICES-1];
    reg  [DATA_W-1:0]            hold_data      [0:NUM_SLICES-1];
    reg  [MASK_W-1:0]            hold_mask      [0:NUM_SLICES-1];
    reg  [NUM_CLIENTS-1:0]       hold_clients   [0:NUM_SLICES-1];
    reg  [NUM_SLICES-1:0]        hold_poison;
    reg  [NUM_SLICES-1:0]        hold_full;
    reg  [NUM_SLICES-1:0]        hold_error;
    reg  [WTAG_W-1:0]            hold_tag       [0:NUM_SLICES-1];
    reg  [INDEX_W-1:0]           hold_block_at  [0:NUM_SLICES-1];

    wire [NUM_SLICES-1:0]        hold_load;
    wire [NUM_SLICES-1:0]        hold_marker;
    wire [NUM_SLICES-1:0]        hold_write;
    wire [NUM_SLICES-1:0]        hold_leave;
    wire [NUM_SLICES-1:0]        hold_unblock;
    wire [NUM_SLICES*SOURCES-1:0] marker_source;

    // Match stage
    reg                          candidate_valid;
    reg  [NUM_SLICES-1:0]        candidate_slice;
    reg  [LINE_W-1:0]            candidate_line;
    reg  [1:0]                   candidate_sector;

    wire [NUM_SLICES-1:0]        check_request;
    wire [NUM_SLICES-1:0]        arrive_check;
    wire [NUM_SLICES*SADDR_W-1:0] check_address;
    wire [NUM_SLICES-1:0]        check_grant;
    wire                         candidate_free;
    wire                         candidate_check;
    wire [NUM_SLICES-1:0]        check_pass;
    wire [NUM_SLICES-1:0]        check_fail;
    reg  [LINE_W-1:0]            check_line;
    reg  [1:0]                   check_sector;

    // Issue stage
    reg                          tx_pending;
    reg                          tx_write;
    reg  [INDEX_W-1:0]           tx_index;

    wire [NUM_SLICES-1:0]        issue_request;
    wire [NUM_SLICES-1:0]        issue_grant;
    wire [NUM_SLICES-1:0]        data_grant;
    wire                         issue_enable;
    wire                         issue_go;
    wire                         issue_write_go;
    wire                         issue_read_go;
    wire [NUM_SLICES-1:0]        issue_take;
    wire                         tx_clk;
    reg                          issue_write;
    reg  [SLICE_W-1:0]           issue_slice;
    reg  [SADDR_W-1:0]           issue_address;
    reg  [DATA_W-1:0]            issue_data;
    reg  [MASK_W-1:0]            issue_mask;
    reg                          issue_poison;
    reg                          issue_full;
    reg                          issue_error;
    reg  [WTAG_W-1:0]            issue_tag;
    reg  [NUM_CLIENTS-1:0]       issue_clients;

    // Tables
    wire                         owt_sector_hit;
    wire [INDEX_W-1:0]           owt_sector_index;
    wire                         owt_line_hit;
    wire [NUM_SLICES-1:0]        owt_ack_slices;
    wire [WTAG_W-1:0]            owt_ack_tag;
    wire                         owt_ack_error;
    wire [NUM_CLIENTS-1:0]       owt_ack_clients;
    wire                         owt_ack_pending;
    wire                         owt_free_any;
    wire [INDEX_W-1:0]           owt_free_index;
    wire [31:0]                  owt_entry_valid;
    wire [SOURCES-1:0]           owt_flag_pending;
    wire                         owt_empty;
    wire                         comp_in_range;

    wire                         read_lookup_live;
    wire [SLICE_W-1:0]           read_lookup_slice;
    wire [2:0]                   read_lookup_tag;
    wire                         read_lookup_error;
    wire                         read_walk_valid;
    wire [SLICE_W-1:0]           read_walk_slice;
    wire [2:0]                   read_walk_tag;
    wire                         read_free_any;
    wire [INDEX_W-1:0]           read_free_index;
    wire                         read_empty;
    wire                         rdat_in_range;
    wire                         rdat_deliver;
    wire                         rdat_discard;

    // Fill register
    wire                         fill_taken;
    wire                         fill_free;
    wire                         fill_pick_snoop;
    wire                         fill_pick_walk;
    wire                         fill_from_snoop;
    wire                         fill_from_walk;
    wire                         fill_from_rdat;
    wire                         fill_load;
    wire                         fill_stage_valid;
    wire                         fill_stage_ready;
    wire [SLICE_W-1:0]           fill_stage_target;
    wire [SLICE_W-1:0]           fill_target;

    // Snoops
    reg  [2:0]                   snoop_state;
    reg  [2:0]                   snoop_next;
    reg                          snoop_invalidating;
    reg  [LINE_W-1:0]            snoop_line;
    reg                          snoop_resp_next;
    wire                         snoop_accept;
    wire                         snoop_matching;
    wire                         slices_live;
    wire [SLICE_W-1:0]           snoop_slice;
    wire                         snoop_inv_done;
    wire                         snoop_inv_sent;

    // Releases and drains
    reg                          config_wt;
    reg  [NUM_CLIENTS-1:0]       release_started;
    reg  [NUM_CLIENTS*ID_W-1:0]  release_id;
    reg  [NUM_CLIENTS*NUM_SLICES-1:0] release_markers;
    reg  [NUM_CLIENTS-1:0]       release_error;
    reg                          drain_active;
    reg                          drain_again;
    reg                          drain_pulse;
    reg  [NUM_SLICES-1:0]        drain_markers;

    reg  [NUM_CLIENTS*NUM_SLICES-1:0]             release_open;
    wire [NUM_SLICES*NUM_CLIENTS-1:0]             cover_clients;

    wire                         write_error;
    wire [NUM_CLIENTS-1:0]       error_charge;
    wire                         drain_request;
    wire                         drain_complete;
    wire                         drain_want;
    wire                         drain_begin;
    wire [NUM_CLIENTS-1:0]       release_complete;
    wire [NUM_CLIENTS-1:0]       release_active;

    assign comp_ready = 1'b1;

    // Cycles since both resets ended
    always @(posedge clk) begin
        if (!rst_n || fabric_reset_gpu) begin
            settle_count <= 3'd0;
        end else if (!reads_settled) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign reads_settled = (settle_count == SETTLE_CYCLES);

    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_hold
            localparam COLUMN = s % COLUMNS;
            localparam HALF   = COLUMN / HALF_COLUMNS;
            localparam MEMBER = (s / COLUMNS) * HALF_COLUMNS + COLUMN % HALF_COLUMNS;

            wire [2:0] source;
            wire       hold_clk;

            // The merge register loads the held entry directly
            assign hold_load[s] = merge_valid[HALF] & merge_channel[HALF_SLICES*HALF + MEMBER];

            always @(posedge clk) begin
                if (hold_load[s]) begin
                    hold_type[s]    <= merge_type[2*HALF +: 2];
                    hold_address[s] <= merge_addr[SADDR_W*HALF +: SADDR_W];
                    hold_poison[s]  <= merge_poison[HALF];
                    hold_full[s]    <= &merge_wmask[MASK_W*HALF +: MASK_W];
                    hold_tag[s]     <= merge_tag[WTAG_W*HALF +: WTAG_W];
                end
            end

            // Write data and byte enables on a gated clock, which saves a
            // hold multiplexer per bit. They feed only the link register,
            // while the fields above also steer the tables and stay on the
            // clock itself.
            l2_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (hold_load[s]),
                .test_enable (test_enable),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold_data[s]    <= merge_wdata[DATA_W*HALF +: DATA_W];
                hold_mask[s]    <= merge_wmask[MASK_W*HALF +: MASK_W];
                hold_clients[s] <= merge_clients[NUM_CLIENTS*HALF +: NUM_CLIENTS];
            end

            // An entry may be matched in the cycle in which it arrives. The
            // address is chosen by the entry's own valid bit, since an
            // arriving entry always finds it clear.
            assign arrive_check[s] = hold_load[s] & (merge_type[2*HALF +: 2] != MEM_MARKER);
            assign check_address[SADDR_W*s +: SADDR_W] = hold_valid[s] ? hold_address[s] : merge_addr[SADDR_W*HALF +: SADDR_W];

            assign hold_marker[s] = hold_valid[s] & (hold_type[s] == MEM_MARKER);
            assign hold_write[s]  = (hold_type[s] == MEM_WRITE);

            // Markers leave in the cycle after they arrive
            assign source = hold_tag[s][2:0];

            for (c = 0; c < SOURCES; c = c + 1) begin : g_source
                assign marker_source[SOURCES*s + c] = hold_marker[s] & rst_n & (source == c);
            end

            assign hold_leave[s]   = issue_take[s] | (hold_marker[s] & rst_n);
            assign hold_unblock[s] = hold_blocked[s] & ~owt_entry_valid[hold_block_at[s]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    hold_valid[s]   <= 1'b0;
                    hold_checked[s] <= 1'b0;
                    hold_blocked[s] <= 1'b0;
                end else begin
                    if (hold_load[s]) begin
                        hold_valid[s] <= 1'b1;
                    end else if (hold_leave[s]) begin
                        hold_valid[s] <= 1'b0;
                    end

                    if (hold_load[s] | hold_leave[s]) begin
                        hold_checked[s] <= 1'b0;
                    end else if (check_pass[s]) begin
                        hold_checked[s] <= 1'b1;
                    end

                    if (check_fail[s]) begin
                        hold_blocked[s] <= 1'b1;
                    end else if (hold_unblock[s]) begin
                        hold_blocked[s] <= 1'b0;
                    end
                end
            end

            // The index is taken at every check of the entry and used only
            // while the entry is blocked, which keeps the hit off its enable
            always @(posedge clk) begin
                if (candidate_check & candidate_slice[s]) begin
                    hold_block_at[s] <= owt_sector_index;
                end
            end

            // A read still on the slice's channel at a fabric reset may sit
            // behind a write that the reset failed. The flag marks the
            // entries that reach the held entry after the reset, until as
            // many have arrived as the channel holds, or until the channel
            // has been seen empty. Requests to the slice wait in the
            // crossbar meanwhile, so no read of a later load is marked.
            always @(posedge clk) begin
                if (!rst_n) begin
                    read_fail[s]  <= 1'b0;
                    fail_count[s] <= 3'd0;
                end else if (fabric_reset_gpu) begin
                    read_fail[s]  <= 1'b1;
                    fail_count[s] <= 3'd0;
                end else if (read_fail[s]) begin
                    if ((reads_settled & channel_idle[s]) | (hold_load[s] & (fail_count[s] == CHANNEL_ENTRIES - 3'd1))) begin
                        read_fail[s] <= 1'b0;
                    end
                    if (hold_load[s]) begin
                        fail_count[s] <= fail_count[s] + 3'd1;
                    end
                end
            end

            // A read unblocked by a failed write (write_error holds that
            // retire), or held or flagged through a fabric reset, still
            // issues, but its fill carries the error bit, as its data may be
            // older.
            always @(posedge clk) begin
                if (hold_load[s]) begin
                    hold_error[s] <= read_fail[s] | fabric_reset_gpu;
                end else if (fabric_reset_gpu | (hold_unblock[s] & write_error)) begin
                    hold_error[s] <= 1'b1;
                end
            end
        end
    endgenerate

    assign slice_hold = read_fail;

    // A held entry's credit goes back to its merge in the cycle after the
    // entry leaves
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= {NUM_SLICES{1'b0}};
        end else begin
            credit_return <= hold_leave;
        end
    end

    // =========================================================================
    // Sector match
    // =========================================================================

    // A held entry is matched once. Only its own slice can add an entry on
    // its sector, so a clear result stays valid until the entry issues. A
    // matching entry waits for that write's Comp and is matched again.
    assign check_request   = ((hold_valid & ~hold_marker & ~hold_checked & ~hold_blocked) | arrive_check)
                           & ~(candidate_slice & {NUM_SLICES{candidate_valid}});
    assign snoop_matching  = (snoop_state == SNOOP_MATCH);
    assign candidate_check = candidate_valid & ~snoop_matching;
    assign candidate_free  = ~candidate_valid | candidate_check;

    l2_rr_arbiter #(
        .SIZE (NUM_SLICES)
    ) u_check_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (check_request),
        .enable  (candidate_free),
        .grant   (check_grant)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else if (candidate_free) begin
            candidate_valid <= |check_grant;
        end
    end

    always @(*) begin
        check_line   = {LINE_W{1'b0}};
        check_sector = 2'd0;
        for (k = 0; k < NUM_SLICES; k = k + 1) begin
            check_line   = check_line | ({LINE_W{check_grant[k]}} & {check_address[SADDR_W*k + 2 +: SADDR_W - 2], k[SLICE_W-1:0]});
            check_sector = check_sector | ({2{check_grant[k]}} & check_address[SADDR_W*k +: 2]);
        end
    end

    always @(posedge clk) begin
        if (candidate_free) begin
            candidate_slice  <= check_grant;
            candidate_line   <= check_line;
            candidate_sector <= check_sector;
        end
    end

    assign check_pass = candidate_slice & {NUM_SLICES{candidate_check & ~owt_sector_hit}};
    assign check_fail = candidate_slice & {NUM_SLICES{candidate_check & owt_sector_hit}};

    // =========================================================================
    // Issue to the link
    // =========================================================================

    // The GPU reset is left out of the enable, which keeps its wide net off
    // the allocation path. The tables take the reset ahead of an allocation,
    // and the link register sets its request only outside a reset cycle.
    assign issue_request = hold_valid & hold_checked;
    assign issue_enable  = (~tx_pending | tx_ready) & ~fabric_reset_gpu;

    l2_rr_arbiter #(
        .SIZE (NUM_SLICES)
    ) u_issue_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (issue_request),
        .enable  (issue_enable),
        .grant   (issue_grant)
    );

    // A copy of the arbiter selects the write data, byte enables and
    // covering clients, so the 292 loads of that multiplexer stay off the
    // grant that allocates the tables. Both copies see the same requests and
    // always agree.
    l2_rr_arbiter #(
        .SIZE (NUM_SLICES)
    ) u_data_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (issue_request),
        .enable  (issue_enable),
        .grant   (data_grant)
    );

    always @(*) begin
        issue_write   = 1'b0;
        issue_slice   = {SLICE_W{1'b0}};
        issue_address = {SADDR_W{1'b0}};
        issue_data    = {DATA_W{1'b0}};
        issue_mask    = {MASK_W{1'b0}};
        issue_poison  = 1'b0;
        issue_full    = 1'b0;
        issue_error   = 1'b0;
        issue_tag     = {WTAG_W{1'b0}};
        issue_clients = {NUM_CLIENTS{1'b0}};
        for (k = 0; k < NUM_SLICES; k = k + 1) begin
            issue_write   = issue_write | (issue_grant[k] & hold_write[k]);
            issue_slice   = issue_slice | ({SLICE_W{issue_grant[k]}} & k[SLICE_W-1:0]);
            issue_address = issue_address | ({SADDR_W{issue_grant[k]}} & hold_address[k]);
            issue_data    = issue_data | ({DATA_W{data_grant[k]}} & hold_data[k]);
            issue_mask    = issue_mask | ({MASK_W{data_grant[k]}} & hold_mask[k]);
            issue_poison  = issue_poison | (issue_grant[k] & hold_poison[k]);
            issue_full    = issue_full | (issue_grant[k] & hold_full[k]);
            issue_error   = issue_error | (issue_grant[k] & hold_error[k]);
            issue_tag     = issue_tag | ({WTAG_W{issue_grant[k]}} & hold_tag[k]);
            issue_clients = issue_clients | ({NUM_CLIENTS{data_grant[k]}} & cover_clients[NUM_CLIENTS*k +: NUM_CLIENTS]);
        end
    end

    // The table entry is taken when the request enters the link register
    assign issue_write_go = issue_write & owt_free_any;
    assign issue_read_go  = (|issue_grant) & ~issue_write & read_free_any;
    assign issue_go       = issue_write_go | issue_read_go;
    assign issue_take     = issue_grant & {NUM_SLICES{issue_go}};

    always @(posedge clk) begin
        if (fabric_reset_gpu) begin
            tx_pending <= 1'b0;
        end else if (issue_go && rst_n) begin
            tx_pending <= 1'b1;
        end else if (tx_ready) begin
            tx_pending <= 1'b0;
        end
    end

    // A request in the link register outlives a GPU reset, as its table
    // entry does, so a snoop that matched its write before the reset has
    // answered truly.
    assign tx_valid = tx_pending;

    // Fabric address with the slice bits put back. The register loads
    // whenever it is free, and tx_pending says whether it holds a request.
    always @(posedge clk) begin
        if (issue_enable) begin
            tx_write  <= issue_write;
            tx_index  <= issue_write ? owt_free_index : read_free_index;
            tx_opcode <= issue_write ? (issue_full ? REQ_WRITE_NO_SNP_FULL : REQ_WRITE_NO_SNP_PTL) : REQ_READ_NO_SNP;
            tx_txnid  <= issue_write ? {3'b000, owt_free_index} : {3'b001, read_free_index};
            tx_addr   <= {issue_address[SADDR_W-1:2], issue_slice, issue_address[1:0], 5'd0};
            tx_poison <= issue_write & issue_poison;
        end
    end

    // Data and byte enables on a gated clock, which saves a hold multiplexer
    // per bit
    l2_clock_gate u_tx_gate (
        .clk         (clk),
        .enable      (issue_enable),
        .test_enable (test_enable),
        .gated_clk   (tx_clk)
    );

    always @(posedge tx_clk) begin
        tx_be   <= issue_write ? issue_mask : {MASK_W{1'b0}};
        tx_data <= issue_data;
    end

    // =========================================================================
    // Outstanding-write table
    // =========================================================================

    assign comp_in_range = (comp_txnid[7:INDEX_W] == 3'b000);

    always @(*) begin
        snoop_resp_next = 1'b0;
        if (snoop_matching) begin
            snoop_resp_next = owt_line_hit;
        end
    end

    l2_owt #(
        .NUM_SLICES (NUM_SLICES)
    ) u_owt (
        .clk              (clk),
        .rst_n            (rst_n),
        .fabric_reset     (fabric_reset_gpu),
        .allocate         (issue_write_go),
        .allocate_slice   (issue_slice),
        .allocate_address (issue_address),
        .allocate_tag     (issue_tag),
        .allocate_poison  (issue_poison),
        .allocate_clients (issue_clients),
        .compare_line     (candidate_line),
        .compare_sector   (candidate_sector),
        .sector_hit       (owt_sector_hit),
        .sector_index     (owt_sector_index),
        .snoop_capture    (snoop_accept),
        .snoop_capture_line (snp_addr[ADDR_W-1:7]),
        .snoop_line       (snoop_line),
        .line_hit         (owt_line_hit),
        .comp_valid       (comp_valid & comp_in_range),
        .comp_index       (comp_txnid[INDEX_W-1:0]),
        .comp_error       (comp_error),
        .marker_source    (marker_source),
        .ack_slices       (owt_ack_slices),
        .ack_tag          (owt_ack_tag),
        .ack_error        (owt_ack_error),
        .ack_clients      (owt_ack_clients),
        .ack_pending      (owt_ack_pending),
        .free_any         (owt_free_any),
        .free_index       (owt_free_index),
        .entry_valid      (owt_entry_valid),
        .flag_pending     (owt_flag_pending),
        .empty            (owt_empty)
    );

    // Acknowledge to the writing slice
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_valid <= {NUM_SLICES{1'b0}};
        end else begin
            ack_valid <= owt_ack_slices;
        end
    end

    always @(posedge clk) begin
        if (owt_ack_pending) begin
            ack_tag   <= owt_ack_tag;
            ack_error <= owt_ack_error;
        end
    end

    // Failed writes are seen one cycle after their retirement, from the
    // acknowledge register, in the cycle in which a read that waited for
    // the write is unblocked. Each is charged to the clients that the
    // entry took at issue.
    assign write_error  = owt_ack_pending & owt_ack_error;
    assign error_charge = owt_ack_clients & {NUM_CLIENTS{write_error}};

    // Registered for the way to the client ports. A release sent from a port
    // in the cycles between is covered here, since its error bit is kept.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_failed <= {NUM_CLIENTS{1'b0}};
        end else begin
            write_failed <= error_charge;
        end
    end

    // =========================================================================
    // Read table and fills
    // =========================================================================

    assign rdat_in_range = (rdat_txnid[7:INDEX_W] == 3'b001);

    l2_release_reads #(
        .NUM_SLICES (NUM_SLICES)
    ) u_reads (
        .clk            (clk),
        .rst_n          (rst_n),
        .fabric_reset   (fabric_reset_gpu),
        .allocate       (issue_read_go),
        .allocate_slice (issue_slice),
        .allocate_tag   (issue_tag[2:0]),
        .allocate_error (issue_error),
        .lookup_index   (rdat_txnid[INDEX_W-1:0]),
        .lookup_live    (read_lookup_live),
        .lookup_slice   (read_lookup_slice),
        .lookup_tag     (read_lookup_tag),
        .lookup_error   (read_lookup_error),
        .data_retire    (rdat_valid & rdat_ready & rdat_in_range),
        .walk_valid     (read_walk_valid),
        .walk_slice     (read_walk_slice),
        .walk_tag       (read_walk_tag),
        .walk_take      (fill_from_walk),
        .free_any       (read_free_any),
        .free_index     (read_free_index),
        .empty          (read_empty)
    );

    assign rdat_deliver = rdat_valid & rdat_in_range & read_lookup_live;
    assign rdat_discard = rdat_valid & ~rdat_deliver;

    // Invalidations go first, then error fills, then read data
    assign fill_taken      = |(fill_valid & fill_ready);
    // The word is chosen without the stage's ready and the reset, which only
    // decide whether it is taken.
    assign fill_pick_snoop = (snoop_state == SNOOP_INV_SEND) & ~slices_off;
    assign fill_pick_walk  = ~fill_pick_snoop & read_walk_valid;
    assign fill_free       = fill_stage_ready & rst_n;
    assign fill_from_snoop = fill_free & fill_pick_snoop;
    assign fill_from_walk  = fill_free & fill_pick_walk;
    assign fill_from_rdat  = fill_free & ~fill_pick_snoop & ~fill_pick_walk & rdat_deliver;
    assign fill_load       = fill_from_snoop | fill_from_walk | fill_from_rdat;
    assign rdat_ready      = rdat_discard | fill_from_rdat;

    // The target slice is decoded after the stage register
    assign fill_target = fill_pick_snoop ? snoop_slice : (fill_pick_walk ? read_walk_slice : read_lookup_slice);

    // Fill output stage. Its ready is a register, so the ready of a slice's
    // stage steers only this stage and never reaches the selection above or
    // the read data port. Error fills carry whatever data is on the read port,
    // which the slice ignores.
    l2_skid_buffer #(
        .WIDTH (FILL_W)
    ) u_fill_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (fill_load),
        .in_ready    (fill_stage_ready),
        .in_data     ({fill_target,
                       fill_pick_snoop ? FILL_INV : FILL_DATA,
                       fill_pick_walk ? read_walk_tag : read_lookup_tag,
                       snoop_line[LINE_W-1:SLICE_W],
                       2'b00,
                       rdat_data,
                       fill_pick_walk | ((rdat_error | read_lookup_error) & ~fill_pick_snoop)}),
        .out_valid   (fill_stage_valid),
        .out_ready   (fill_taken),
        .out_data    ({fill_stage_target, fill_type, fill_tag, fill_addr, fill_rdata, fill_error})
    );

    assign fill_valid = ({{(NUM_SLICES-1){1'b0}}, 1'b1} << fill_stage_target) & {NUM_SLICES{fill_stage_valid}};

    // =========================================================================
    // Snoops
    // =========================================================================

    // The snoop state follows the fabric reset only, so a snoop taken before
    // a GPU reset is still answered. A new snoop waits in the link while the
    // GPU domain is in reset.
    assign snp_ready      = (snoop_state == SNOOP_IDLE) & rst_n;
    assign snoop_accept   = snp_valid & snp_ready;
    assign slices_live    = rst_n & ~slices_off;
    assign snoop_slice    = snoop_line[SLICE_W-1:0];
    assign snoop_inv_done = |(inv_done & ({{(NUM_SLICES-1){1'b0}}, 1'b1} << snoop_slice));
    assign snprsp_valid   = (snoop_state == SNOOP_RESPOND);

    always @(*) begin
        snoop_next = snoop_state;
        case (snoop_state)
            SNOOP_IDLE: begin
                if (snoop_accept) begin
                    snoop_next = SNOOP_MATCH;
                end
            end
            SNOOP_MATCH: begin
                if (!owt_line_hit && snoop_invalidating && slices_live) begin
                    snoop_next = SNOOP_INV_SEND;
                end else begin
                    snoop_next = SNOOP_RESPOND;
                end
            end
            SNOOP_INV_SEND: begin
                if (!slices_live) begin
                    snoop_next = SNOOP_RESPOND;
                end else if (fill_from_snoop) begin
                    snoop_next = SNOOP_INV_WAIT;
                end
            end
            SNOOP_INV_WAIT: begin
                if (!slices_live || snoop_inv_done) begin
                    snoop_next = SNOOP_RESPOND;
                end
            end
            SNOOP_DROP: begin
                if (!slices_live || snoop_inv_done) begin
                    snoop_next = SNOOP_IDLE;
                end
            end
            SNOOP_RESPOND: begin
                if (snprsp_ready) begin
                    snoop_next = SNOOP_IDLE;
                end
            end
            default: begin
                snoop_next = SNOOP_IDLE;
            end
        endcase
    end

    // A fabric reset forgets the snoop, but an invalidation already sent
    // still has its done pulse to come, which may arrive during the reset.
    assign snoop_inv_sent = (snoop_state == SNOOP_INV_WAIT) | (snoop_state == SNOOP_DROP) | fill_from_snoop;

    always @(posedge clk) begin
        if (fabric_reset_gpu) begin
            if (slices_live && snoop_inv_sent && !snoop_inv_done) begin
                snoop_state <= SNOOP_DROP;
            end else begin
                snoop_state <= SNOOP_IDLE;
            end
        end else begin
            snoop_state <= snoop_next;
        end
    end

    always @(posedge clk) begin
        if (snoop_accept) begin
            snoop_invalidating <= snp_invalidating;
            snoop_line         <= snp_addr[ADDR_W-1:7];
            snprsp_txnid       <= snp_txnid;
        end
    end

    always @(posedge clk) begin
        if (snoop_matching) begin
            snprsp_resp <= snoop_resp_next ? SNPRSP_IN_FLIGHT : SNPRSP_NO_COPY;
        end
    end

    // =========================================================================
    // Configuration
    // =========================================================================

    // The configured mode comes from the fabric and survives a GPU reset
    always @(posedge clk) begin
        if (fabric_reset_gpu) begin
            config_wt <= 1'b0;
        end else if (cfg_valid) begin
            config_wt <= cfg_wt_mode;
        end
    end

    assign mode_wt = config_wt | wt_force;

    // =========================================================================
    // Forced drains
    // =========================================================================

    // A request during a drain starts one more drain after it, because a
    // second pulse could be merged into the first marker.
    assign drain_request  = (drain_start | (cfg_valid & cfg_wt_mode & ~config_wt & ~fabric_reset_gpu)) & slices_live;
    assign drain_complete = drain_active & (&drain_markers) & ~owt_flag_pending[DRAIN];
    assign drain_want     = drain_request | drain_again;
    assign drain_begin    = drain_want & (~drain_active | drain_complete);

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_active  <= 1'b0;
            drain_again   <= 1'b0;
            drain_markers <= {NUM_SLICES{1'b0}};
            drain_pulse   <= 1'b0;
        end else begin
            drain_active <= drain_begin | (drain_active & ~drain_complete);
            drain_again  <= drain_want & ~drain_begin;
            drain_pulse  <= drain_begin;
            for (k = 0; k < NUM_SLICES; k = k + 1) begin
                if (drain_begin) begin
                    drain_markers[k] <= 1'b0;
                end else if (marker_source[SOURCES*k + DRAIN]) begin
                    drain_markers[k] <= 1'b1;
                end
            end
        end
    end

    assign drain_done = ~drain_active & ~drain_again;

    // One pulse for all slices, copied by each slice stage
    assign ctl_drain = {NUM_SLICES{drain_pulse}};

    // =========================================================================
    // Release coverage
    // =========================================================================

    // A write leaving a slice is charged to the clients with a store in it,
    // which the slice sends with the write, and to the releases open in that
    // slice, which cover it as dirty data. Releases are seen as the slice
    // takes them, and each one closes at its own marker.
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_cover
            wire [NUM_CLIENTS-1:0] client_one;
            wire [NUM_CLIENTS-1:0] release_in;
            wire [NUM_CLIENTS-1:0] marker_here;
            reg  [NUM_CLIENTS-1:0] marker_in;
            wire [NUM_CLIENTS-1:0] open_here;

            assign client_one = {{(NUM_CLIENTS-1){1'b0}}, 1'b1} << taken_client[CLIENT_W*s +: CLIENT_W];
            assign release_in = client_one & {NUM_CLIENTS{taken_release[s]}};

            for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_source
                assign marker_here[c] = marker_source[SOURCES*s + c];
                assign open_here[c]   = release_open[NUM_SLICES*c + s];
            end

            // Markers act a cycle late, from a register, which keeps this
            // logic off the table's flag path. The slice's next entry
            // issues several cycles after its marker.
            always @(posedge clk) begin
                if (!rst_n) begin
                    marker_in <= {NUM_CLIENTS{1'b0}};
                end else begin
                    marker_in <= marker_here;
                end
            end

            for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_open
                always @(posedge clk) begin
                    if (!rst_n) begin
                        release_open[NUM_SLICES*c + s] <= 1'b0;
                    end else begin
                        release_open[NUM_SLICES*c + s] <= release_in[c] | (release_open[NUM_SLICES*c + s] & ~marker_in[c]);
                    end
                end
            end

            assign cover_clients[NUM_CLIENTS*s +: NUM_CLIENTS] = hold_clients[s] | open_here;
        end
    endgenerate

    // =========================================================================
    // Client releases
    // =========================================================================

    // A write poisoned or failed marks the releases of the clients that it
    // covers, each client's next release if none is open, because a covered
    // write can be acknowledged before its release is seen here.
    generate
        for (c = 0; c < NUM_CLIENTS; c = c + 1) begin : g_release
            wire [NUM_SLICES-1:0] marker_here;
            wire                  error_now;

            for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_marker
                assign marker_here[s] = marker_source[SOURCES*s + c];
            end

            assign release_active[c]   = release_started[c] | (|release_markers[NUM_SLICES*c +: NUM_SLICES]);
            assign release_complete[c] = release_started[c] & (&release_markers[NUM_SLICES*c +: NUM_SLICES])
                                       & ~owt_flag_pending[c] & ~rel_done_valid[c];
            assign error_now           = error_charge[c] | (fabric_reset_gpu & release_active[c]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    release_started[c]                            <= 1'b0;
                    release_markers[NUM_SLICES*c +: NUM_SLICES]   <= {NUM_SLICES{1'b0}};
                    release_error[c]                              <= 1'b0;
                    rel_done_valid[c]                             <= 1'b0;
                end else begin
                    if (release_complete[c]) begin
                        release_started[c]                          <= 1'b0;
                        release_markers[NUM_SLICES*c +: NUM_SLICES] <= {NUM_SLICES{1'b0}};
                        release_error[c]                            <= 1'b0;
                        rel_done_valid[c]                           <= 1'b1;
                    end else begin
                        if (rel_start_valid[c]) begin
                            release_started[c] <= 1'b1;
                        end
                        release_markers[NUM_SLICES*c +: NUM_SLICES] <= release_markers[NUM_SLICES*c +: NUM_SLICES] | marker_here;
                        release_error[c]                            <= release_error[c] | error_now | (rel_start_valid[c] & rel_start_error[c]);
                        if (rel_done_ready[c]) begin
                            rel_done_valid[c] <= 1'b0;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (rel_start_valid[c]) begin
                    release_id[ID_W*c +: ID_W] <= rel_start_id[ID_W*c +: ID_W];
                end
            end

            always @(posedge clk) begin
                if (release_complete[c]) begin
                    rel_done_id[ID_W*c +: ID_W] <= release_id[ID_W*c +: ID_W];
                    rel_done_error[c]           <= release_error[c] | error_now;
                end
            end
        end
    endgenerate

    // =========================================================================
    // Idle
    // =========================================================================

    // Registered, because power control sits away from the engine and waits
    // for idle over many cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            release_idle <= 1'b0;
        end else begin
            release_idle <= ~(|hold_valid) & owt_empty & read_empty & ~tx_pending & ~fill_stage_valid & fill_stage_ready & ~owt_ack_pending & ~(|ack_valid)
                          & ((snoop_state == SNOOP_IDLE) | (snoop_state == SNOOP_RESPOND))
                          & ~(|release_active) & ~(|rel_done_valid);
        end
    end

endmodule
