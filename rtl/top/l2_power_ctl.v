// =============================================================================
// l2_power_ctl.v : slice power sequencing, clocks, resets and isolation
// =============================================================================

module l2_power_ctl #(
    parameter NUM_SLICES = 8
) (
    // Clocks and resets
    input                       clk_gpu,
    input                       rst_gpu_n,
    input                       clk_fabric,
    input                       fabric_reset_gpu,

    // Power manager
    input                       pm_off_req,
    output                      pm_off_ack,

    // Scan
    input                       test_enable,
    input                       scan_mode,

    // Status
    input      [NUM_SLICES-1:0] ctl_idle,
    input      [NUM_SLICES-1:0] ctl_ready,
    input                       drain_done,
    input                       release_idle,
    input                       return_idle,
    input                       request_idle,

    // Slice control
    output     [NUM_SLICES-1:0] slice_clk,
    output reg [NUM_SLICES-1:0] slice_rst_n,
    output     [NUM_SLICES-1:0] iso_enable,

    // Top control
    output reg                  wt_force,
    output reg                  drain_start,
    output reg                  traffic_stop,
    output reg                  slices_off
);

    // States
    localparam [3:0] S_RUN        = 4'd0;
    localparam [3:0] S_STOP       = 4'd1;
    localparam [3:0] S_DRAIN      = 4'd2;
    localparam [3:0] S_DRAIN_WAIT = 4'd3;
    localparam [3:0] S_QUIESCE    = 4'd4;
    localparam [3:0] S_CLOCK_OFF  = 4'd5;
    localparam [3:0] S_OFF        = 4'd6;
    localparam [3:0] S_WAKE_RESET = 4'd7;
    localparam [3:0] S_WAKE_INIT  = 4'd8;
    localparam [3:0] S_WAKE_CHECK = 4'd9;
    localparam [3:0] S_WAKE_OPEN  = 4'd10;

    // Cycle counts
    localparam [6:0] SETTLE_LAST  = 7'd15;
    localparam [6:0] DRAIN_LAST   = 7'd3;
    localparam [6:0] GATE_LAST    = 7'd3;
    localparam [6:0] RESET_LAST   = 7'd15;
    localparam [6:0] INIT_LAST    = 7'd95;

    reg  [3:0]            state;
    reg  [3:0]            state_next;
    reg  [3:0]            state_after;
    reg  [6:0]            count;
    reg                   ack_hold;
    reg                   clock_enable;
    reg                   isolate;
    reg                   slice_run;
    reg  [NUM_SLICES-1:0] clock_on;
    reg  [NUM_SLICES-1:0] iso_on;

    wire                  off_req_gpu;
    reg                   all_idle;
    reg                   all_ready;
    reg                   requests_idle;
    wire                  count_clear;
    wire                  hold_next;

    reg                   off_req_fabric;
    reg                   ack_fabric;
    wire                  ack_hold_fabric;

    genvar i;

    // =========================================================================
    // Crossings
    // =========================================================================

    // Neither synchronizer is reset, because the request and the power state
    // have to come through a reset of either domain. The request crosses from
    // the fabric clock's register on the pin, so that the crossing starts at
    // a register of its own domain.
    l2_sync #(
        .RESET_VALUE (1'b0)
    ) u_off_req_sync (
        .clk   (clk_gpu),
        .rst_n (1'b1),
        .d     (off_req_fabric),
        .q     (off_req_gpu)
    );

    l2_sync #(
        .RESET_VALUE (1'b0)
    ) u_ack_hold_sync (
        .clk   (clk_fabric),
        .rst_n (1'b1),
        .d     (ack_hold),
        .q     (ack_hold_fabric)
    );

    // =========================================================================
    // Sequencer
    // =========================================================================

    // The status reductions span the die, so they are registered before the
    // sequencer. Each state that waits on them holds for their extra cycle.
    always @(posedge clk_gpu) begin
        all_idle      <= (&ctl_idle) & drain_done & release_idle & return_idle & request_idle;
        all_ready     <= &ctl_ready;
        requests_idle <= request_idle;
    end

    always @(*) begin
        state_after = state;
        case (state)
            S_RUN: begin
                if (off_req_gpu) begin
                    state_after = S_STOP;
                end
            end
            S_STOP: begin
                if (requests_idle && count == SETTLE_LAST) begin
                    state_after = S_DRAIN;
                end
            end
            S_DRAIN: begin
                state_after = S_DRAIN_WAIT;
            end
            S_DRAIN_WAIT: begin
                if (all_idle && count >= DRAIN_LAST) begin
                    state_after = S_QUIESCE;
                end
            end
            S_QUIESCE: begin
                if (all_idle) begin
                    state_after = S_CLOCK_OFF;
                end
            end
            S_CLOCK_OFF: begin
                if (count == GATE_LAST) begin
                    state_after = S_OFF;
                end
            end
            S_OFF: begin
                if (!off_req_gpu) begin
                    state_after = S_WAKE_RESET;
                end
            end
            S_WAKE_RESET: begin
                if (count == RESET_LAST) begin
                    state_after = S_WAKE_INIT;
                end
            end
            S_WAKE_INIT: begin
                if (count == INIT_LAST) begin
                    state_after = S_WAKE_CHECK;
                end
            end
            S_WAKE_CHECK: begin
                if (all_ready) begin
                    state_after = S_WAKE_OPEN;
                end
            end
            S_WAKE_OPEN: begin
                state_after = S_RUN;
            end
            default: begin
                state_after = S_OFF;
            end
        endcase
    end

    // A reset finds the slices off while the power manager still asks for it,
    // and otherwise brings them up as a power-up does.
    always @(*) begin
        if (!rst_gpu_n) begin
            state_next = off_req_gpu ? S_OFF : S_WAKE_RESET;
        end else begin
            state_next = state_after;
        end
    end

    assign count_clear = (state_next != state) | ((state == S_STOP) & ~requests_idle) | ~rst_gpu_n;

    always @(posedge clk_gpu) begin
        state <= state_next;
    end

    always @(posedge clk_gpu) begin
        if (count_clear) begin
            count <= 7'd0;
        end else if (count != 7'h7f) begin
            count <= count + 7'd1;
        end
    end

    // The acknowledge stays up from the off state until traffic opens again.
    // It rises only once the top is idle. A GPU reset in the drain wait jumps
    // to the off state while writes issued before it are still outstanding,
    // and they stay visible to snoops until their Comps.
    assign hold_next = ((state_next == S_OFF) & all_idle) | (ack_hold & (state_next != S_RUN));

    // A GPU reset alone keeps the acknowledge, and a fabric reset alone never
    // reaches it. A reset of both domains starts it from the request, since
    // the fabric reset ends every outstanding transaction. That is also what
    // gives the register its first value after power-on.
    always @(posedge clk_gpu) begin
        if (!rst_gpu_n) begin
            ack_hold <= fabric_reset_gpu ? off_req_gpu : ack_hold;
        end else begin
            ack_hold <= hold_next;
        end
    end

    // =========================================================================
    // Control outputs
    // =========================================================================

    always @(posedge clk_gpu) begin
        traffic_stop <= (state_next != S_RUN);
        wt_force     <= (state_next != S_RUN) & (state_next != S_WAKE_OPEN);
        drain_start  <= (state_next == S_DRAIN);
        slices_off   <= (state_next == S_QUIESCE) | (state_next == S_CLOCK_OFF) | (state_next == S_OFF)
                      | (state_next == S_WAKE_RESET) | (state_next == S_WAKE_INIT) | (state_next == S_WAKE_CHECK);
    end

    // The clock enable, isolation and slice reset are decoded once and
    // copied beside each slice a cycle later, so they keep their order. The
    // gate closes one cycle into the clock-off wait on the way down. The
    // synchronized GPU reset still reaches the slice resets in one cycle.
    always @(posedge clk_gpu) begin
        clock_enable <= (state_next != S_CLOCK_OFF) & (state_next != S_OFF);
        isolate      <= (state_next == S_OFF) | (state_next == S_WAKE_RESET) | (state_next == S_WAKE_INIT);
        slice_run    <= (state_next != S_OFF) & (state_next != S_WAKE_RESET);
    end

    // One copy per slice, placed beside its clock gate and clamps
    generate
        for (i = 0; i < NUM_SLICES; i = i + 1) begin : g_slice_ctl
            always @(posedge clk_gpu) begin
                clock_on[i]    <= clock_enable;
                iso_on[i]      <= isolate;
                slice_rst_n[i] <= rst_gpu_n & slice_run;
            end

            l2_clock_gate u_clock_gate (
                .clk         (clk_gpu),
                .enable      (clock_on[i]),
                .test_enable (test_enable),
                .gated_clk   (slice_clk[i])
            );

            // Isolation stays off in scan, since its enable is itself on a chain
            assign iso_enable[i] = iso_on[i] & ~scan_mode;
        end
    endgenerate

    // =========================================================================
    // Power-manager port
    // =========================================================================

    always @(posedge clk_fabric) begin
        off_req_fabric <= pm_off_req;
    end

    // The acknowledge shows the power state alone, from the end of power-down
    // until power-up has opened client traffic. The port register keeps its
    // fall more than a fabric cycle behind the opening of the client ports.
    always @(posedge clk_fabric) begin
        ack_fabric <= ack_hold_fabric;
    end

    assign pm_off_ack = ack_fabric;

endmodule
