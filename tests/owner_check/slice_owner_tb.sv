// =============================================================================
// slice_owner_tb.sv : write clients of one slice against the written bytes
// =============================================================================

`timescale 1ns/1ps

module slice_owner_tb;

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    reg                         clk_gpu;
    reg                         rst_n;

    reg                         req_valid;
    wire                        req_ready;
    reg     [1:0]               req_op;
    reg     [SADDR_W-1:0]       req_addr;
    reg     [DATA_W-1:0]        req_wdata;
    reg     [MASK_W-1:0]        req_wmask;
    reg                         req_policy;
    reg     [CLIENT_W-1:0]      req_client;
    reg     [ID_W-1:0]          req_id;
    wire                        rsp_valid;
    wire    [CLIENT_W-1:0]      rsp_client;
    wire    [ID_W-1:0]          rsp_id;
    wire    [DATA_W-1:0]        rsp_rdata;
    wire                        rsp_error;
    wire                        mem_valid;
    reg                         mem_ready;
    wire    [1:0]               mem_type;
    wire    [SADDR_W-1:0]       mem_addr;
    wire    [DATA_W-1:0]        mem_wdata;
    wire    [MASK_W-1:0]        mem_wmask;
    wire                        mem_poison;
    wire    [3:0]               mem_clients;
    wire    [WTAG_W-1:0]        mem_tag;
    reg                         fill_valid;
    wire                        fill_ready;
    reg     [2:0]               fill_tag;
    reg     [SADDR_W-1:0]       fill_addr;
    reg                         ack_valid;
    reg     [WTAG_W-1:0]        ack_tag;
    reg                         ctl_wt_mode;
    reg                         ctl_drain;
    wire                        ctl_ready;
    wire                        ctl_idle;
    wire                        ctl_inv_done;
    wire    [3:0]               ctl_client_hold;
    wire                        ctl_load_hold;
    wire    [SLICE_CHAINS-1:0]  scan_out;

    initial begin
        clk_gpu = 1'b0;
        forever begin
            #0.3704 clk_gpu = ~clk_gpu;
        end
    end

    l2_slice dut (
        .clk_gpu         (clk_gpu),
        .rst_n           (rst_n),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_op          (req_op),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_wmask       (req_wmask),
        .req_policy      (req_policy),
        .req_client      (req_client),
        .req_id          (req_id),
        .rsp_valid       (rsp_valid),
        .rsp_ready       (1'b1),
        .rsp_client      (rsp_client),
        .rsp_id          (rsp_id),
        .rsp_rdata       (rsp_rdata),
        .rsp_error       (rsp_error),
        .mem_valid       (mem_valid),
        .mem_ready       (mem_ready),
        .mem_type        (mem_type),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_wmask       (mem_wmask),
        .mem_poison      (mem_poison),
        .mem_clients     (mem_clients),
        .mem_tag         (mem_tag),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_type       (1'b0),
        .fill_tag        (fill_tag),
        .fill_addr       (fill_addr),
        .fill_rdata      ({DATA_W{1'b0}}),
        .fill_error      (1'b0),
        .ack_valid       (ack_valid),
        .ack_tag         (ack_tag),
        .ack_error       (1'b0),
        .ctl_wt_mode     (ctl_wt_mode),
        .ctl_drain       (ctl_drain),
        .ctl_ready       (ctl_ready),
        .ctl_idle        (ctl_idle),
        .ctl_inv_done    (ctl_inv_done),
        .ctl_client_hold (ctl_client_hold),
        .ctl_load_hold   (ctl_load_hold),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         ({SLICE_CHAINS{1'b0}}),
        .scan_out        (scan_out)
    );

    // Settings
    integer seed;
    integer operations;
    integer sets_used;
    integer tags_used;
    integer full_percent;
    integer wb_percent;
    integer load_percent;
    integer release_percent;
    integer ready_percent;

    // Results
    integer writes_checked;
    integer fewer;
    integer more;
    integer unknown;
    integer never_stored;
    integer bank_more;
    integer buffer_more;
    integer sequence_number;

    // Clients that ever stored to a sector address
    reg [3:0] ever_stored [int unsigned];

    // Fills and acks wait in queues with their due cycle
    int unsigned fill_due[$];
    reg [2:0]    fill_tags[$];
    reg [SADDR_W-1:0] fill_addrs[$];
    int unsigned ack_due[$];
    reg [WTAG_W-1:0] ack_tags[$];
    int unsigned cycle;

    function automatic [3:0] byte_clients(input [DATA_W-1:0] data, input [MASK_W-1:0] mask);
        reg [3:0] found;
        reg [3:0] high;
        found = 4'd0;
        for (int b = 0; b < MASK_W; b++) begin
            high = data[8*b+4 +: 4];
            if (mask[b] && high >= 4'd1 && high <= 4'd4) begin
                found = found | (4'd1 << (high - 4'd1));
            end
        end
        return found;
    endfunction

    // Partial stores of client c write only lanes b % 4 == c, so a lane of
    // client c that shows another client was overwritten by a full store
    function automatic bit overwritten(input [DATA_W-1:0] data, input [MASK_W-1:0] mask, input integer c);
        reg [3:0] high;
        for (int b = c; b < MASK_W; b += 4) begin
            high = data[8*b+4 +: 4];
            if (mask[b] && high >= 4'd1 && high <= 4'd4 && high != 4'(c + 1)) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Path coverage
    integer forwards;
    integer forward_walks;
    integer retries;
    integer evictions;
    integer walks;
    integer drains;
    initial begin
        forwards = 0; forward_walks = 0; retries = 0; evictions = 0; walks = 0; drains = 0;
    end
    always @(posedge clk_gpu) begin
        if (rst_n && dut.s2_valid) begin
            if (dut.owner_forward && (dut.s2_evict || dut.s2_walk)) begin
                forwards = forwards + 1;
                if (dut.s2_walk_dirty) forward_walks = forward_walks + 1;
            end
            if (dut.s2_retry) retries = retries + 1;
            if (dut.s2_evict) evictions = evictions + 1;
            if (dut.s2_walk_dirty) walks = walks + 1;
            if (dut.s2_drain) drains = drains + 1;
        end
    end

    // Channel monitor
    always @(posedge clk_gpu) begin
        if (rst_n && mem_valid && mem_ready) begin
            if (mem_type == MEM_WRITE) begin
                reg [3:0] expected;
                reg [3:0] extra;
                int unsigned key;
                writes_checked = writes_checked + 1;
                key      = mem_addr;
                expected = byte_clients(mem_wdata, mem_wmask);
                if (^mem_clients === 1'bx) begin
                    unknown = unknown + 1;
                    if (unknown <= 5) $display("UNKNOWN clients %b at %h tag %h cycle %0d", mem_clients, mem_addr, mem_tag, cycle);
                end else begin
                    if ((expected & ~mem_clients) != 4'd0) begin
                        fewer = fewer + 1;
                        if (fewer <= 10) $display("FEWER: write %h tag %h clients %b, bytes of %b, cycle %0d", mem_addr, mem_tag, mem_clients, expected, cycle);
                    end
                    extra = mem_clients & ~expected;
                    if (extra != 4'd0) begin
                        more = more + 1;
                        if (mem_tag[6]) buffer_more = buffer_more + 1; else bank_more = bank_more + 1;
                        for (int e = 0; e < 4; e++) begin
                            if (extra[e] && !overwritten(mem_wdata, mem_wmask, e)) begin
                                never_stored = never_stored + 1;
                                if (never_stored <= 10) $display("STALE: write %h tag %h clients %b, bytes of %b, mask %h, client %0d has no overwritten lane, cycle %0d",
                                                                 mem_addr, mem_tag, mem_clients, expected, mem_wmask, e, cycle);
                            end
                        end
                        if (more <= 5) $display("MORE: write %h tag %h clients %b, bytes of %b, mask %h, cycle %0d", mem_addr, mem_tag, mem_clients, expected, mem_wmask, cycle);
                    end
                end
                if (mem_tag[6]) begin
                    ack_due.push_back(cycle + 3 + $urandom % 20);
                    ack_tags.push_back(mem_tag);
                end
            end else if (mem_type == MEM_READ) begin
                fill_due.push_back(cycle + 5 + $urandom % 25);
                fill_tags.push_back(mem_tag[2:0]);
                fill_addrs.push_back(mem_addr);
            end
        end
    end

    // Fabric side
    always @(posedge clk_gpu) begin
        cycle <= cycle + 1;
        mem_ready <= ($urandom % 100) < ready_percent;
        if (fill_valid && fill_ready) begin
            fill_valid <= 1'b0;
        end
        if ((!fill_valid || fill_ready) && fill_due.size() > 0 && fill_due[0] <= cycle) begin
            fill_valid <= 1'b1;
            fill_tag   <= fill_tags.pop_front();
            fill_addr  <= fill_addrs.pop_front();
            void'(fill_due.pop_front());
        end
        ack_valid <= 1'b0;
        if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
            ack_valid <= 1'b1;
            ack_tag   <= ack_tags.pop_front();
            void'(ack_due.pop_front());
        end
    end

    task automatic send(input [1:0] op, input [SADDR_W-1:0] addr, input [DATA_W-1:0] data, input [MASK_W-1:0] mask,
                        input policy, input [1:0] client);
        @(negedge clk_gpu);
        req_valid  = 1'b1;
        req_op     = op;
        req_addr   = addr;
        req_wdata  = data;
        req_wmask  = mask;
        req_policy = policy;
        req_client = client;
        req_id     = $urandom;
        @(posedge clk_gpu);
        while (!req_ready) @(posedge clk_gpu);
        @(negedge clk_gpu);
        req_valid = 1'b0;
    endtask

    initial begin
        int unsigned key;
        reg [SADDR_W-1:0] addr;
        reg [DATA_W-1:0]  data;
        reg [MASK_W-1:0]  mask;
        reg [1:0]         client;
        integer           pick;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("operations=%d", operations)) operations = 20000;
        if (!$value$plusargs("sets=%d", sets_used)) sets_used = 2;
        if (!$value$plusargs("tags=%d", tags_used)) tags_used = 6;
        if (!$value$plusargs("full=%d", full_percent)) full_percent = 50;
        if (!$value$plusargs("wb=%d", wb_percent)) wb_percent = 70;
        if (!$value$plusargs("loads=%d", load_percent)) load_percent = 20;
        if (!$value$plusargs("releases=%d", release_percent)) release_percent = 3;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
        void'($urandom(seed));
        writes_checked = 0;
        fewer = 0;
        more = 0;
        unknown = 0;
        never_stored = 0;
        bank_more = 0;
        buffer_more = 0;
        sequence_number = 0;
        cycle = 0;
        rst_n = 1'b0;
        req_valid = 1'b0;
        fill_valid = 1'b0;
        ack_valid = 1'b0;
        mem_ready = 1'b1;
        ctl_wt_mode = 1'b0;
        ctl_drain = 1'b0;
        repeat (20) @(posedge clk_gpu);
        @(negedge clk_gpu);
        rst_n = 1'b1;
        while (!ctl_ready) @(posedge clk_gpu);

        for (int n = 0; n < operations; n++) begin
            pick   = $urandom % 100;
            client = $urandom % 4;
            addr   = {TAG_W'(1 + $urandom % tags_used), 6'(5 + $urandom % sets_used), 2'($urandom % 4)};
            if (pick < release_percent) begin
                send(OP_RELEASE, '0, '0, '0, 1'b0, client);
            end else if (pick < release_percent + load_percent) begin
                send(OP_LOAD, addr, '0, '0, 1'b0, client);
            end else begin
                sequence_number = sequence_number + 1;
                for (int b = 0; b < MASK_W; b++) begin
                    data[8*b +: 8] = {4'(client + 1), 4'(sequence_number)};
                end
                mask = (($urandom % 100) < full_percent) ? {MASK_W{1'b1}} : (MASK_W'($urandom) & ({8{4'b0001}} << client));
                if (mask == '0) mask = 32'h1 << client;
                key = addr;
                if (!ever_stored.exists(key)) ever_stored[key] = 4'd0;
                ever_stored[key] = ever_stored[key] | (4'd1 << client);
                send(OP_STORE, addr, data, mask, (($urandom % 100) >= wb_percent), client);
            end
            if (($urandom % 1000) < 2) begin
                @(negedge clk_gpu);
                ctl_drain = 1'b1;
                @(negedge clk_gpu);
                ctl_drain = 1'b0;
            end
            if (($urandom % 1000) < 2) begin
                @(negedge clk_gpu);
                ctl_wt_mode = ~ctl_wt_mode;
                if (ctl_wt_mode) begin
                    ctl_drain = 1'b1;
                    @(negedge clk_gpu);
                    ctl_drain = 1'b0;
                end
            end
        end

        // Final drain
        @(negedge clk_gpu);
        ctl_drain = 1'b1;
        @(negedge clk_gpu);
        ctl_drain = 1'b0;
        repeat (3000) @(posedge clk_gpu);

        $display("seed %0d: %0d writes checked, %0d with fewer clients, %0d with more (bank %0d, buffer %0d), %0d with a stale client, %0d unknown",
                 seed, writes_checked, fewer, more, bank_more, buffer_more, never_stored, unknown);
        $display("paths: %0d owner forwards (%0d into written walks), %0d retries, %0d evictions, %0d walk writes, %0d buffer drains",
                 forwards, forward_walks, retries, evictions, walks, drains);
        if (fewer == 0 && unknown == 0 && never_stored == 0) begin
            $display("OWNER CHECK PASS");
        end else begin
            $display("OWNER CHECK FAIL");
        end
        $finish;
    end

endmodule
