// =============================================================================
// l2_release_reads.v : read table for fill reads
// =============================================================================

module l2_release_reads (
    clk,
    rst_n,
    fabric_reset,
    allocate,
    allocate_slice,
    allocate_tag,
    allocate_error,
    lookup_index,
    lookup_live,
    lookup_slice,
    lookup_tag,
    lookup_error,
    data_retire,
    walk_valid,
    walk_slice,
    walk_tag,
    walk_take,
    free_any,
    free_index,
    empty
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    localparam ENTRIES = 32;
    localparam INDEX_W = 5;

    input                      clk;
    input                      rst_n;
    input                      fabric_reset;

    // Allocation at issue
    input                      allocate;
    input      [SLICE_W-1:0]   allocate_slice;
    input      [2:0]           allocate_tag;
    input                      allocate_error;

    // Read data lookup
    input      [INDEX_W-1:0]   lookup_index;
    output                     lookup_live;
    output     [SLICE_W-1:0]   lookup_slice;
    output     [2:0]           lookup_tag;
    output                     lookup_error;
    input                      data_retire;

    // Failed reads, answered with an error fill
    output                     walk_valid;
    output reg [SLICE_W-1:0]   walk_slice;
    output reg [2:0]           walk_tag;
    input                      walk_take;

    // Status
    output                     free_any;
    output reg [INDEX_W-1:0]   free_index;
    output                     empty;

    reg  [ENTRIES-1:0]  valid;
    reg  [ENTRIES-1:0]  stale;
    reg  [ENTRIES-1:0]  failed;
    reg  [SLICE_W-1:0]  slice [0:ENTRIES-1];
    reg  [2:0]          tag   [0:ENTRIES-1];
    reg  [ENTRIES-1:0]  forced_error;

    reg  [ENTRIES-1:0]  walk_first;
    reg  [ENTRIES-1:0]  walk_next;
    reg                 walk_seen;
    reg                 free_seen;

    wire                hard_clear;

    integer k;
    genvar  i;

    assign hard_clear = fabric_reset & ~rst_n;
    assign empty      = ~(|valid);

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

    // The walk's entry is chosen a cycle ahead, leaving out the entry that
    // it takes now, so that the fill selection reads it from a register. A
    // reset of either domain clears the choice, and the walk resumes a cycle
    // after the reset.
    always @(*) begin
        walk_seen = 1'b0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            walk_next[k] = failed[k] & valid[k] & ~(walk_take & walk_first[k]) & ~walk_seen;
            walk_seen    = walk_seen | (failed[k] & valid[k] & ~(walk_take & walk_first[k]));
        end
    end

    always @(posedge clk) begin
        if (!rst_n || fabric_reset) begin
            walk_first <= {ENTRIES{1'b0}};
        end else begin
            walk_first <= walk_next;
        end
    end

    always @(*) begin
        walk_slice = {SLICE_W{1'b0}};
        walk_tag   = 3'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            walk_slice = walk_slice | ({SLICE_W{walk_first[k]}} & slice[k]);
            walk_tag   = walk_tag | ({3{walk_first[k]}} & tag[k]);
        end
    end

    assign walk_valid = |walk_first;

    // =========================================================================
    // Lookup
    // =========================================================================

    // Data of a stale or failed entry is dropped
    assign lookup_live  = valid[lookup_index] & ~stale[lookup_index] & ~failed[lookup_index];
    assign lookup_slice = slice[lookup_index];
    assign lookup_tag   = tag[lookup_index];
    assign lookup_error = forced_error[lookup_index];

    // =========================================================================
    // Entry state
    // =========================================================================

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire retire;
            wire allocate_here;

            assign retire        = (data_retire & (lookup_index == i) & ~failed[i]) | (walk_take & walk_first[i]);
            assign allocate_here = allocate & (free_index == i);

            // A GPU reset keeps issued reads until their data, which is then
            // dropped. A fabric reset fails every live read.
            always @(posedge clk) begin
                if (hard_clear) begin
                    valid[i]  <= 1'b0;
                    stale[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                end else if (!rst_n) begin
                    if (retire | failed[i]) begin
                        valid[i] <= 1'b0;
                    end
                    stale[i]  <= valid[i];
                    failed[i] <= 1'b0;
                end else if (fabric_reset) begin
                    if (retire | stale[i]) begin
                        valid[i] <= 1'b0;
                    end
                    failed[i] <= valid[i] & ~stale[i] & ~retire;
                end else if (allocate_here) begin
                    valid[i]  <= 1'b1;
                    stale[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                end else if (retire) begin
                    valid[i]  <= 1'b0;
                    stale[i]  <= 1'b0;
                    failed[i] <= 1'b0;
                end
            end

            // The lowest free entry follows the issue port
            always @(posedge clk) begin
                if (!valid[i] && free_index == i) begin
                    slice[i]        <= allocate_slice;
                    tag[i]          <= allocate_tag;
                    forced_error[i] <= allocate_error;
                end
            end
        end
    endgenerate

endmodule
