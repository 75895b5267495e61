// =============================================================================
// l2_owt.v : outstanding-write table with line match
// =============================================================================

module l2_owt (
    clk,
    rst_n,
    fabric_reset,
    allocate,
    allocate_slice,
    allocate_address,
    allocate_tag,
    allocate_poison,
    allocate_clients,
    compare_line,
    compare_sector,
    sector_hit,
    sector_index,
    snoop_capture,
    snoop_capture_line,
    snoop_line,
    line_hit,
    comp_valid,
    comp_index,
    comp_error,
    marker_source,
    ack_slices,
    ack_tag,
    ack_error,
    ack_clients,
    ack_pending,
    free_any,
    free_index,
    entry_valid,
    flag_pending,
    empty
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    localparam ENTRIES = 32;
    localparam INDEX_W = 5;
    localparam LINE_W  = SADDR_W - 2 + SLICE_W;
    localparam SOURCES = NUM_CLIENTS + 1;

    input                               clk;
    input                               rst_n;
    input                               fabric_reset;

    // Allocation at issue
    input                               allocate;
    input      [SLICE_W-1:0]            allocate_slice;
    input      [SADDR_W-1:0]            allocate_address;
    input      [WTAG_W-1:0]             allocate_tag;
    input                               allocate_poison;
    input      [NUM_CLIENTS-1:0]        allocate_clients;

    // Sector match of a held entry
    input      [LINE_W-1:0]             compare_line;
    input      [1:0]                    compare_sector;
    output                              sector_hit;
    output reg [INDEX_W-1:0]            sector_index;

    // Line match of a snoop
    input                               snoop_capture;
    input      [LINE_W-1:0]             snoop_capture_line;
    input      [LINE_W-1:0]             snoop_line;
    output                              line_hit;

    // Completions
    input                               comp_valid;
    input      [INDEX_W-1:0]            comp_index;
    input                               comp_error;

    // Release markers, one source vector per slice
    input      [NUM_SLICES*SOURCES-1:0] marker_source;

    // Acknowledge of the entry retired in the cycle before
    output reg [NUM_SLICES-1:0]         ack_slices;
    output reg [WTAG_W-1:0]             ack_tag;
    output                              ack_error;
    output reg [NUM_CLIENTS-1:0]        ack_clients;
    output                              ack_pending;

    // Status
    output                              free_any;
    output reg [INDEX_W-1:0]            free_index;
    output     [ENTRIES-1:0]            entry_valid;
    output     [SOURCES-1:0]            flag_pending;
    output                              empty;

    // =========================================================================
    // Entries
    // =========================================================================

    reg  [ENTRIES-1:0]          valid;
    reg  [ENTRIES-1:0]          failed;
    reg  [ENTRIES-1:0]          orphan;
    reg  [ENTRIES-1:0]          poison;
    reg  [SLICE_W-1:0]          slice   [0:ENTRIES-1];
    reg  [SADDR_W-1:0]          address [0:ENTRIES-1];
    reg  [WTAG_W-1:0]           tag     [0:ENTRIES-1];
    reg  [SOURCES-1:0]          flag    [0:ENTRIES-1];
    reg  [NUM_CLIENTS-1:0]      clients [0:ENTRIES-1];

    wire [ENTRIES-1:0]          comp_select;
    wire [ENTRIES-1:0]          walk_select;
    wire [ENTRIES-1:0]          retire_select;
    wire [ENTRIES-1:0]          allocate_select;
    wire [ENTRIES-1:0]          line_equal;
    wire [ENTRIES-1:0]          sector_match;
    wire [ENTRIES-1:0]          capture_equal;
    wire [ENTRIES-1:0]          line_live;
    wire                        allocated_hit;
    reg  [ENTRIES-1:0]          snoop_equal;
    reg                         allocated;
    reg  [LINE_W-1:0]           allocated_line;
    reg  [INDEX_W-1:0]          allocated_index;
    reg  [NUM_CLIENTS-1:0]      allocated_clients;
    wire [ENTRIES*SOURCES-1:0]  flag_flat;

    reg  [ENTRIES-1:0]          walk_first;
    reg                         walk_seen;
    reg                         free_seen;
    reg  [SOURCES-1:0]          pending;
    reg  [ENTRIES-1:0]          report_select;
    reg  [ENTRIES-1:0]          report_fault;
    reg                         report_comp_error;

    wire                        hard_clear;

    integer k;
    genvar  i;

    assign hard_clear = fabric_reset & ~rst_n;
    assign entry_valid = valid;
    assign empty       = ~(|valid);

    // =========================================================================
    // Free entry and failed-entry walk
    // =========================================================================

    always @(*) begin
        free_seen  = 1'b0;
        free_index = {INDEX_W{1'b0}};
        for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
            if (!valid[k]) begin
                free_seen  = 1'b1;
                free_index = k[INDEX_W-1:0];
            end
        end
    end

    assign free_any = free_seen;

    // Failed entries are retired one per cycle when no Comp arrives
    always @(*) begin
        walk_seen = 1'b0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            walk_first[k] = failed[k] & valid[k] & ~walk_seen;
            walk_seen     = walk_seen | (failed[k] & valid[k]);
        end
    end

    // =========================================================================
    // Retirement
    // =========================================================================

    // The retiring entry stays one-hot from the Comp decode or the walk, so
    // that no index is encoded and decoded again on the way to the slice.
    // The acknowledge reads the entry's slice and tag in the next cycle.
    // A freed entry takes new fields at the end of that cycle at the earliest.
    always @(posedge clk) begin
        if (!rst_n) begin
            report_select <= {ENTRIES{1'b0}};
        end else begin
            report_select <= retire_select & ~orphan;
        end
    end

    // The error bits of the entry are taken with it and reduced in the next
    // cycle
    always @(posedge clk) begin
        report_fault      <= retire_select & (poison | failed);
        report_comp_error <= comp_valid & comp_error;
    end

    always @(*) begin
        ack_slices  = {NUM_SLICES{1'b0}};
        ack_tag     = {WTAG_W{1'b0}};
        ack_clients = {NUM_CLIENTS{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
            ack_slices  = ack_slices | ({NUM_SLICES{report_select[k]}} & ({{(NUM_SLICES-1){1'b0}}, 1'b1} << slice[k]));
            ack_tag     = ack_tag | ({WTAG_W{report_select[k]}} & tag[k]);
            ack_clients = ack_clients | ({NUM_CLIENTS{report_select[k]}} & clients[k]);
        end
    end

    assign ack_error   = report_comp_error | (|report_fault);
    assign ack_pending = |report_select;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_select
            assign comp_select[i]     = comp_valid & (comp_index == i);
            assign walk_select[i]     = walk_first[i] & ~comp_valid;
            assign retire_select[i]   = (comp_select[i] | walk_select[i]) & valid[i];
            assign allocate_select[i] = allocate & (free_index == i);
        end
    endgenerate

    // =========================================================================
    // Match
    // =========================================================================

    // The snoop's line is compared as it enters the snoop register, against
    // the entries valid then, because an entry's address stays fixed while
    // it is valid. The entry allocated in that cycle is compared through a
    // copy of its line. Valid, failed and the match cycle's Comp still act
    // in the match cycle, and a Comp there retires its entry first, so the
    // snoop misses. An entry allocated in the cycle before can have no Comp.
    assign allocated_hit = allocated & (allocated_line == snoop_line);

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_match
            assign line_equal[i]    = ({address[i][SADDR_W-1:2], slice[i]} == compare_line);
            assign sector_match[i]  = valid[i] & ~comp_select[i] & line_equal[i] & (address[i][1:0] == compare_sector);
            assign capture_equal[i] = valid[i] & ({address[i][SADDR_W-1:2], slice[i]} == snoop_capture_line);
            assign line_live[i]     = valid[i] & ~failed[i] & ~comp_select[i] & snoop_equal[i];
        end
    endgenerate

    always @(posedge clk) begin
        if (snoop_capture) begin
            snoop_equal <= capture_equal;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= 1'b0;
        end else begin
            allocated <= allocate & ~fabric_reset;
        end
    end

    always @(posedge clk) begin
        allocated_line <= {allocate_address[SADDR_W-1:2], allocate_slice};
    end

    // The clients of an entry are written in the cycle after its
    // allocation, from these registers, which keeps them off the field
    // enables. No entry retires that early.
    always @(posedge clk) begin
        allocated_index   <= free_index;
        allocated_clients <= allocate_clients;
    end

    assign sector_hit = |sector_match;
    assign line_hit   = (|line_live) | allocated_hit;

    // At most one entry holds a sector, so an OR of indices encodes it
    always @(*) begin
        sector_index = {INDEX_W{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
            sector_index = sector_index | ({INDEX_W{sector_match[k]}} & k[INDEX_W-1:0]);
        end
    end

    // =========================================================================
    // Flags
    // =========================================================================

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_flag_flat
            assign flag_flat[SOURCES*i +: SOURCES] = flag[i];
        end
    endgenerate

    always @(*) begin
        pending = {SOURCES{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
            pending = pending | ({SOURCES{valid[k]}} & flag_flat[SOURCES*k +: SOURCES]);
        end
    end

    assign flag_pending = pending;

    // =========================================================================
    // Entry state
    // =========================================================================

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire [SOURCES-1:0] marked;
            reg  [SOURCES-1:0] marked_any;
            integer            s;

            // Markers of the entry's own slice
            always @(*) begin
                marked_any = {SOURCES{1'b0}};
                for (s = 0; s < NUM_SLICES; s = s + 1) begin
                    marked_any = marked_any | ({SOURCES{slice[i] == s[SLICE_W-1:0]}} & marker_source[SOURCES*s +: SOURCES]);
                end
            end

            assign marked = marked_any & {SOURCES{valid[i]}};

            // A GPU reset keeps every entry as an orphan until its Comp, the
            // one still in the link register too, so that no txnid is reused
            // while the fabric may still answer it. A fabric reset
            // fails every live entry, and the walk acknowledges each with an
            // error.
            always @(posedge clk) begin
                if (hard_clear) begin
                    valid[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                    orphan[i] <= 1'b0;
                    flag[i]   <= {SOURCES{1'b0}};
                end else if (!rst_n) begin
                    if (retire_select[i] | failed[i]) begin
                        valid[i] <= 1'b0;
                    end
                    failed[i] <= 1'b0;
                    orphan[i] <= valid[i];
                    flag[i]   <= {SOURCES{1'b0}};
                end else if (fabric_reset) begin
                    if (retire_select[i] | orphan[i]) begin
                        valid[i] <= 1'b0;
                    end
                    failed[i] <= valid[i] & ~orphan[i] & ~retire_select[i];
                    flag[i]   <= flag[i] | marked;
                end else if (allocate_select[i]) begin
                    valid[i]  <= 1'b1;
                    failed[i] <= 1'b0;
                    orphan[i] <= 1'b0;
                    flag[i]   <= {SOURCES{1'b0}};
                end else if (retire_select[i]) begin
                    valid[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                    orphan[i] <= 1'b0;
                    flag[i]   <= {SOURCES{1'b0}};
                end else begin
                    flag[i]   <= flag[i] | marked;
                end
            end

            // The lowest free entry follows the issue port, so that only
            // the valid bit waits for the late allocate.
            always @(posedge clk) begin
                if (!valid[i] && free_index == i) begin
                    slice[i]   <= allocate_slice;
                    address[i] <= allocate_address;
                    tag[i]     <= allocate_tag;
                    poison[i]  <= allocate_poison;
                end
            end

            always @(posedge clk) begin
                if (allocated && allocated_index == i) begin
                    clients[i] <= allocated_clients;
                end
            end
        end
    endgenerate

endmodule
