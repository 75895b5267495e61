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
    unissued_valid,
    unissued_index,
    compare_line,
    compare_sector,
    sector_hit,
    sector_index,
    line_hit,
    comp_valid,
    comp_index,
    comp_error,
    marker_source,
    retire_valid,
    retire_report,
    retire_slice,
    retire_tag,
    retire_error,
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
    input                               unissued_valid;
    input      [INDEX_W-1:0]            unissued_index;

    // Line and sector match
    input      [LINE_W-1:0]             compare_line;
    input      [1:0]                    compare_sector;
    output                              sector_hit;
    output reg [INDEX_W-1:0]            sector_index;
    output                              line_hit;

    // Completions
    input                               comp_valid;
    input      [INDEX_W-1:0]            comp_index;
    input                               comp_error;

    // Release markers, one source vector per slice
    input      [NUM_SLICES*SOURCES-1:0] marker_source;

    // Retirement
    output                              retire_valid;
    output                              retire_report;
    output     [SLICE_W-1:0]            retire_slice;
    output     [WTAG_W-1:0]             retire_tag;
    output                              retire_error;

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

    wire [ENTRIES-1:0]          comp_select;
    wire [ENTRIES-1:0]          walk_select;
    wire [ENTRIES-1:0]          retire_select;
    wire [ENTRIES-1:0]          allocate_select;
    wire [ENTRIES-1:0]          unissued_select;
    wire [ENTRIES-1:0]          line_equal;
    wire [ENTRIES-1:0]          sector_match;
    wire [ENTRIES-1:0]          line_live;
    wire [ENTRIES*SOURCES-1:0]  flag_flat;

    reg  [ENTRIES-1:0]          walk_first;
    reg                         walk_seen;
    reg                         free_seen;
    reg                         walk_any;
    reg  [INDEX_W-1:0]          retire_index;
    reg  [SOURCES-1:0]          pending;

    wire                        comp_hit;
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

    assign comp_hit = comp_valid & valid[comp_index];

    always @(*) begin
        walk_any     = walk_seen & ~comp_valid;
        retire_index = comp_index;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (!comp_valid && walk_first[k]) begin
                retire_index = k[INDEX_W-1:0];
            end
        end
    end

    assign retire_valid  = comp_hit | walk_any;
    assign retire_report = retire_valid & ~orphan[retire_index];
    assign retire_slice  = slice[retire_index];
    assign retire_tag    = tag[retire_index];
    assign retire_error  = (comp_valid & comp_error) | poison[retire_index] | failed[retire_index];

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_select
            assign comp_select[i]     = comp_valid & (comp_index == i);
            assign walk_select[i]     = walk_first[i] & ~comp_valid;
            assign retire_select[i]   = (comp_select[i] | walk_select[i]) & valid[i];
            assign allocate_select[i] = allocate & (free_index == i);
            assign unissued_select[i] = unissued_valid & (unissued_index == i);
        end
    endgenerate

    // =========================================================================
    // Match
    // =========================================================================

    // A Comp in the match cycle retires its entry first, so the snoop misses
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_match
            assign line_equal[i]   = ({address[i][SADDR_W-1:2], slice[i]} == compare_line);
            assign sector_match[i] = valid[i] & ~comp_select[i] & line_equal[i] & (address[i][1:0] == compare_sector);
            assign line_live[i]    = valid[i] & ~failed[i] & ~comp_select[i] & line_equal[i];
        end
    endgenerate

    assign sector_hit = |sector_match;
    assign line_hit   = |line_live;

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

            // A GPU reset drops entries that never reached the link and keeps
            // the others as orphans until their Comp, so that no txnid is
            // reused while the fabric may still answer it. A fabric reset
            // fails every live entry, and the walk acknowledges each with an
            // error.
            always @(posedge clk) begin
                if (hard_clear) begin
                    valid[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                    orphan[i] <= 1'b0;
                    flag[i]   <= {SOURCES{1'b0}};
                end else if (!rst_n) begin
                    if (retire_select[i] | failed[i] | unissued_select[i]) begin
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
        end
    endgenerate

endmodule
