// =============================================================================
// l2_drain_walker.v : release and forced drain sequencer
// =============================================================================

module l2_drain_walker (
    input             clk,
    input             rst_n,

    // Drain requests in pipeline order
    input             trigger_valid,
    input      [2:0]  trigger_source,

    // Buffer position
    input      [6:0]  buffer_allocate_pointer,
    input      [6:0]  buffer_drain_pointer,
    output            buffer_request,

    // Dirty sector walk
    output reg [5:0]  walk_set,
    input      [15:0] set_dirty,
    output            op_request,
    output     [1:0]  op_way,
    output     [1:0]  op_sector,
    input             op_take,

    // Done markers
    output            marker_request,
    output reg [2:0]  marker_source,
    input             marker_take,

    output            idle
);

    localparam [1:0] PHASE_IDLE   = 2'd0;
    localparam [1:0] PHASE_BUFFER = 2'd1;
    localparam [1:0] PHASE_SCAN   = 2'd2;
    localparam [1:0] PHASE_MARK   = 2'd3;

    reg  [1:0]  phase;
    reg  [4:0]  pending;
    reg  [4:0]  active;
    reg  [6:0]  target;
    reg  [5:0]  set_pointer;
    reg  [15:0] done;
    reg  [15:0] dirty;
    reg  [3:0]  first_dirty;

    wire [4:0]  trigger_bits;
    wire [15:0] remaining;
    wire [6:0]  target_distance;
    wire [6:0]  window;
    wire        buffer_left;
    wire        set_clean;

    integer position;

    assign trigger_bits    = trigger_valid ? (5'd1 << trigger_source) : 5'd0;
    assign target_distance = target - buffer_drain_pointer;
    assign window          = buffer_allocate_pointer - buffer_drain_pointer;

    // Entries allocated before the pass started and not yet drained
    assign buffer_left     = (target_distance != 7'd0) & (target_distance <= window);
    assign buffer_request  = (phase == PHASE_BUFFER) & buffer_left;

    // Next dirty sector of the current set
    // The dirty bits are read a cycle ahead and may be stale by one update,
    // so the pipeline drops a walk op whose sector is clean by then.
    assign remaining = dirty & ~done;
    assign set_clean = (remaining == 16'd0);

    always @(*) begin
        first_dirty = 4'd0;
        for (position = 15; position >= 0; position = position - 1) begin
            if (remaining[position]) begin
                first_dirty = position[3:0];
            end
        end
    end

    always @(*) begin
        walk_set = set_pointer;
        if ((phase == PHASE_IDLE) | (phase == PHASE_MARK)) begin
            walk_set = 6'd0;
        end else if ((phase == PHASE_SCAN) & set_clean) begin
            walk_set = set_pointer + 6'd1;
        end
    end

    always @(posedge clk) begin
        dirty <= set_dirty;
    end

    assign op_request = (phase == PHASE_SCAN) & ~set_clean;
    assign op_way     = first_dirty[3:2];
    assign op_sector  = first_dirty[1:0];

    // Markers in source order
    always @(*) begin
        marker_source = 3'd4;
        for (position = 4; position >= 0; position = position - 1) begin
            if (active[position]) begin
                marker_source = position[2:0];
            end
        end
    end

    assign marker_request = (phase == PHASE_MARK) & (active != 5'd0);
    assign idle           = (phase == PHASE_IDLE) & (pending == 5'd0);

    // Sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            phase       <= PHASE_IDLE;
            pending     <= 5'd0;
            active      <= 5'd0;
            target      <= 7'd0;
            set_pointer <= 6'd0;
            done        <= 16'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (pending != 5'd0) begin
                        phase       <= PHASE_BUFFER;
                        active      <= pending;
                        target      <= buffer_allocate_pointer;
                        set_pointer <= 6'd0;
                        done        <= 16'd0;
                        pending     <= trigger_bits;
                    end else begin
                        pending <= trigger_bits;
                    end
                end
                PHASE_BUFFER: begin
                    pending <= pending | trigger_bits;
                    if (!buffer_left) begin
                        phase <= PHASE_SCAN;
                    end
                end
                PHASE_SCAN: begin
                    pending <= pending | trigger_bits;
                    if (set_clean) begin
                        set_pointer <= set_pointer + 6'd1;
                        done        <= 16'd0;
                        if (set_pointer == 6'd63) begin
                            phase <= PHASE_MARK;
                        end
                    end else if (op_take) begin
                        done[first_dirty] <= 1'b1;
                    end
                end
                default: begin
                    pending <= pending | trigger_bits;
                    if (marker_take) begin
                        active[marker_source] <= 1'b0;
                    end
                    if (active == 5'd0) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
