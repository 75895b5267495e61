// =============================================================================
// power_sequence_tb.sv : slices off and on again on the netlists
// =============================================================================

`timescale 1ps/1ps

module power_sequence_tb;

    localparam GPU_HALF      = 370;
    localparam FABRIC_HALF   = 500;
    localparam SLICES        = 8;
    localparam MAX_CREDITS   = 15;
    localparam RESET_CYCLES  = 20;
    localparam OFF_CYCLES    = 300;
    localparam DOWN_TIMEOUT  = 20000;
    localparam UP_TIMEOUT    = 4000;
    localparam RSP_TIMEOUT   = 2000;

    // Mask of the partial store after power-up
    localparam [31:0] PARTIAL_MASK = 32'h0f0f_00ff;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic clk_gpu;
    logic clk_fabric;
    logic rst_gpu_n;
    logic rst_fabric_n;

    initial begin
        clk_gpu = 1'b0;
        forever begin
            #GPU_HALF clk_gpu = ~clk_gpu;
        end
    end

    // The fabric clock starts out of phase with the GPU clock
    initial begin
        clk_fabric = 1'b0;
        #123;
        forever begin
            #FABRIC_HALF clk_fabric = ~clk_fabric;
        end
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    // Client 0 carries the traffic, the other clients stay idle
    logic         req_valid;
    logic [1:0]   req_op;
    logic [39:0]  req_addr;
    logic [255:0] req_wdata;
    logic [31:0]  req_wmask;
    logic [5:0]   req_id;
    wire  [3:0]   req_ready;
    wire  [3:0]   rsp_valid;
    wire  [255:0] rsp_rdata [0:3];
    wire  [5:0]   rsp_id    [0:3];
    wire  [1:0]   rsp_op    [0:3];
    wire  [3:0]   rsp_error;

    logic         txreq_lcrdv;
    logic         txdat_lcrdv;
    logic         txrsp_lcrdv;
    wire          txreq_flitv;
    wire  [51:0]  txreq_flit;
    wire          txdat_flitv;
    wire  [296:0] txdat_flit;
    wire          txrsp_flitv;
    wire  [13:0]  txrsp_flit;

    logic         rxrsp_flitv;
    logic [13:0]  rxrsp_flit;
    logic         rxdat_flitv;
    logic [265:0] rxdat_flit;
    logic         rxsnp_flitv;
    logic [51:0]  rxsnp_flit;
    wire          rxreq_lcrdv;
    wire          rxrsp_lcrdv;
    wire          rxdat_lcrdv;
    wire          rxsnp_lcrdv;

    logic         pm_off_req;
    wire          pm_off_ack;
    wire  [3:0]   scan_out_gpu;
    wire  [1:0]   scan_out_fabric;
    wire  [63:0]  scan_out_slice;

    siargao_l2 dut (
        .clk_gpu            (clk_gpu),
        .rst_gpu_n          (rst_gpu_n),
        .clk_fabric         (clk_fabric),
        .rst_fabric_n       (rst_fabric_n),

        .client0_req_valid  (req_valid),
        .client0_req_ready  (req_ready[0]),
        .client0_req_op     (req_op),
        .client0_req_addr   (req_addr),
        .client0_req_wdata  (req_wdata),
        .client0_req_wmask  (req_wmask),
        .client0_req_policy (1'b0),
        .client0_req_id     (req_id),
        .client0_rsp_valid  (rsp_valid[0]),
        .client0_rsp_ready  (1'b1),
        .client0_rsp_rdata  (rsp_rdata[0]),
        .client0_rsp_id     (rsp_id[0]),
        .client0_rsp_op     (rsp_op[0]),
        .client0_rsp_error  (rsp_error[0]),

        .client1_req_valid  (1'b0),
        .client1_req_ready  (req_ready[1]),
        .client1_req_op     (2'b0),
        .client1_req_addr   (40'b0),
        .client1_req_wdata  (256'b0),
        .client1_req_wmask  (32'b0),
        .client1_req_policy (1'b0),
        .client1_req_id     (6'b0),
        .client1_rsp_valid  (rsp_valid[1]),
        .client1_rsp_ready  (1'b1),
        .client1_rsp_rdata  (rsp_rdata[1]),
        .client1_rsp_id     (rsp_id[1]),
        .client1_rsp_op     (rsp_op[1]),
        .client1_rsp_error  (rsp_error[1]),

        .client2_req_valid  (1'b0),
        .client2_req_ready  (req_ready[2]),
        .client2_req_op     (2'b0),
        .client2_req_addr   (40'b0),
        .client2_req_wdata  (256'b0),
        .client2_req_wmask  (32'b0),
        .client2_req_policy (1'b0),
        .client2_req_id     (6'b0),
        .client2_rsp_valid  (rsp_valid[2]),
        .client2_rsp_ready  (1'b1),
        .client2_rsp_rdata  (rsp_rdata[2]),
        .client2_rsp_id     (rsp_id[2]),
        .client2_rsp_op     (rsp_op[2]),
        .client2_rsp_error  (rsp_error[2]),

        .client3_req_valid  (1'b0),
        .client3_req_ready  (req_ready[3]),
        .client3_req_op     (2'b0),
        .client3_req_addr   (40'b0),
        .client3_req_wdata  (256'b0),
        .client3_req_wmask  (32'b0),
        .client3_req_policy (1'b0),
        .client3_req_id     (6'b0),
        .client3_rsp_valid  (rsp_valid[3]),
        .client3_rsp_ready  (1'b1),
        .client3_rsp_rdata  (rsp_rdata[3]),
        .client3_rsp_id     (rsp_id[3]),
        .client3_rsp_op     (rsp_op[3]),
        .client3_rsp_error  (rsp_error[3]),

        .fabric_txreq_flitv (txreq_flitv),
        .fabric_txreq_flit  (txreq_flit),
        .fabric_txreq_lcrdv (txreq_lcrdv),
        .fabric_txdat_flitv (txdat_flitv),
        .fabric_txdat_flit  (txdat_flit),
        .fabric_txdat_lcrdv (txdat_lcrdv),
        .fabric_txrsp_flitv (txrsp_flitv),
        .fabric_txrsp_flit  (txrsp_flit),
        .fabric_txrsp_lcrdv (txrsp_lcrdv),

        .fabric_rxreq_flitv (1'b0),
        .fabric_rxreq_flit  (20'b0),
        .fabric_rxreq_lcrdv (rxreq_lcrdv),
        .fabric_rxrsp_flitv (rxrsp_flitv),
        .fabric_rxrsp_flit  (rxrsp_flit),
        .fabric_rxrsp_lcrdv (rxrsp_lcrdv),
        .fabric_rxdat_flitv (rxdat_flitv),
        .fabric_rxdat_flit  (rxdat_flit),
        .fabric_rxdat_lcrdv (rxdat_lcrdv),
        .fabric_rxsnp_flitv (rxsnp_flitv),
        .fabric_rxsnp_flit  (rxsnp_flit),
        .fabric_rxsnp_lcrdv (rxsnp_lcrdv),

        .pm_off_req         (pm_off_req),
        .pm_off_ack         (pm_off_ack),

        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in_gpu        (4'b0),
        .scan_out_gpu       (scan_out_gpu),
        .scan_in_fabric     (2'b0),
        .scan_out_fabric    (scan_out_fabric),
        .scan_in_slice      (64'b0),
        .scan_out_slice     (scan_out_slice)
    );

    `include "slice_forces.vh"

    // -------------------------------------------------------------------------
    // Failures
    // -------------------------------------------------------------------------

    integer failures = 0;

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("POWER SEQUENCE: %0s at %0t ps", text, $time);
        end
    endtask

    // -------------------------------------------------------------------------
    // Unknown outputs
    // -------------------------------------------------------------------------

    // Every top output is sampled midway through each cycle of either clock
    // while checking is on. Handshakes and the clamped slice scan outputs must
    // always be known. Payloads must be known while their valid is 1, and a
    // payload bit known when the slices went off must stay known, since data
    // registers without reset hold unknown values until first loaded. The top's
    // own scan outputs count as payloads without a valid, because in function
    // they show the last flop of a chain.
    localparam PAYLOADS = 21;

    logic         checking = 1'b0;
    integer       samples  = 0;
    logic [511:0] known_at_start [0:PAYLOADS-1];

    function automatic logic [511:0] known_bits(input logic [511:0] value);
        logic [511:0] known;
        for (int bit_index = 0; bit_index < 512; bit_index++) begin
            known[bit_index] = (value[bit_index] === 1'b0) || (value[bit_index] === 1'b1);
        end
        return known;
    endfunction

    // Payload outputs by index, with their valid
    function automatic logic [511:0] payload(input integer index);
        case (index)
            16:      return txreq_flit;
            17:      return txdat_flit;
            18:      return txrsp_flit;
            19:      return scan_out_gpu;
            20:      return scan_out_fabric;
            default: case (index % 4)
                0:       return rsp_rdata[index / 4];
                1:       return rsp_id[index / 4];
                2:       return rsp_op[index / 4];
                default: return rsp_error[index / 4];
            endcase
        endcase
    endfunction

    function automatic logic payload_valid(input integer index);
        case (index)
            16:      return txreq_flitv;
            17:      return txdat_flitv;
            18:      return txrsp_flitv;
            19:      return 1'b0;
            20:      return 1'b0;
            default: return rsp_valid[index / 4];
        endcase
    endfunction

    function automatic string payload_name(input integer index);
        case (index)
            16:      return "fabric_txreq_flit";
            17:      return "fabric_txdat_flit";
            18:      return "fabric_txrsp_flit";
            19:      return "scan_out_gpu";
            20:      return "scan_out_fabric";
            default: return $sformatf("client%0d_rsp_%0s", index / 4,
                                      index % 4 == 0 ? "rdata" : index % 4 == 1 ? "id" : index % 4 == 2 ? "op" : "error");
        endcase
    endfunction

    // One clamp on each slice output bit, 619 a slice: req_ready (1); the
    // response's valid, client, id, data and error (1 + 2 + 6 + 256 + 1); the
    // memory channel's valid, type, address, data, mask, poison, clients and
    // tag (1 + 2 + 32 + 256 + 32 + 1 + 4 + 7); fill_ready (1); the control
    // outputs ready, idle, invalidation done, client hold and load hold
    // (1 + 1 + 1 + 4 + 1); and the scan outputs (8)
    localparam CLAMPS = SLICES * 619;

    integer clamps_checked;

    task automatic check_clamp(input string name, input logic value, input logic rest);
        clamps_checked = clamps_checked + 1;
        if (value !== rest) begin
            fail($sformatf("clamp %0s is %b, not %b", name, value, rest));
        end
    endtask

    `include "power_sequence_clamps.vh"

    task automatic check_known(input string name, input logic [511:0] value);
        if ($isunknown(value)) begin
            fail($sformatf("%0s is unknown", name));
        end
    endtask

    task automatic start_checking;
        for (int index = 0; index < PAYLOADS; index++) begin
            known_at_start[index] = known_bits(payload(index));
        end
        checking = 1'b1;
    endtask

    task automatic check_outputs;
        samples = samples + 1;
        for (int client = 0; client < 4; client++) begin
            check_known($sformatf("client%0d_req_ready", client), req_ready[client]);
            check_known($sformatf("client%0d_rsp_valid", client), rsp_valid[client]);
        end
        check_known("fabric_txreq_flitv", txreq_flitv);
        check_known("fabric_txdat_flitv", txdat_flitv);
        check_known("fabric_txrsp_flitv", txrsp_flitv);
        check_known("fabric_rxreq_lcrdv", rxreq_lcrdv);
        check_known("fabric_rxrsp_lcrdv", rxrsp_lcrdv);
        check_known("fabric_rxdat_lcrdv", rxdat_lcrdv);
        check_known("fabric_rxsnp_lcrdv", rxsnp_lcrdv);
        check_known("pm_off_ack", pm_off_ack);
        check_known("scan_out_slice", scan_out_slice);
        for (int index = 0; index < PAYLOADS; index++) begin
            if (payload_valid(index) === 1'b1) begin
                check_known(payload_name(index), payload(index));
            end
            if ((known_at_start[index] & ~known_bits(payload(index))) != '0) begin
                fail($sformatf("%0s turned unknown", payload_name(index)));
            end
        end
        if (req_ready !== 4'b0) begin
            fail($sformatf("req_ready is %b while the slices are off", req_ready));
        end
        check_clamps;
        if (clamps_checked != CLAMPS) begin
            fail($sformatf("%0d clamps checked, expected %0d", clamps_checked, CLAMPS));
        end
    endtask

    always @(negedge clk_gpu) begin
        if (checking) begin
            check_outputs;
        end
    end

    always @(negedge clk_fabric) begin
        if (checking) begin
            check_outputs;
        end
    end

    // -------------------------------------------------------------------------
    // Fabric partner
    // -------------------------------------------------------------------------

    // Sector memory, unwritten sectors read as a pattern of their address
    logic [255:0] memory [logic [39:0]];

    function automatic logic [255:0] pattern(input logic [39:0] seed);
        logic [255:0] value;
        logic [31:0]  hash;
        hash = seed[39:8] ^ {seed[7:0], 24'h9e3779};
        for (int word = 0; word < 8; word++) begin
            hash = hash * 32'h2c1b3c6d + 32'h85ebca77;
            value[32*word +: 32] = hash ^ (hash >> 15);
        end
        return value;
    endfunction

    function automatic logic [255:0] read_memory(input logic [39:0] address);
        return memory.exists(address) ? memory[address] : pattern(address);
    endfunction

    // Credits held on the receive channels, granted on the send channels
    integer rxrsp_credits;
    integer rxdat_credits;
    integer rxsnp_credits;
    integer txreq_granted;
    integer txdat_granted;
    integer txrsp_granted;

    // Open transactions
    logic [39:0] write_address [0:255];
    logic [7:0]  read_queue  [$];
    logic [39:0] read_addr   [$];
    logic [7:0]  comp_queue  [$];
    logic [51:0] snoop_queue [$];
    logic [1:0]  snoop_resp     [0:255];
    logic        snoop_answered [0:255];
    integer      writes_seen = 0;

    initial begin
        txreq_lcrdv = 1'b0;
        txdat_lcrdv = 1'b0;
        txrsp_lcrdv = 1'b0;
        rxrsp_flitv = 1'b0;
        rxrsp_flit  = '0;
        rxdat_flitv = 1'b0;
        rxdat_flit  = '0;
        rxsnp_flitv = 1'b0;
        rxsnp_flit  = '0;
        for (int txnid = 0; txnid < 256; txnid++) begin
            snoop_answered[txnid] = 1'b0;
        end
    end

    // Flits are taken and driven at the falling edge, midway through the
    // cycle in which the design holds or samples them.
    always @(negedge clk_fabric) begin
        if (!rst_fabric_n) begin
            rxrsp_credits = 0;
            rxdat_credits = 0;
            rxsnp_credits = 0;
            txreq_granted = 0;
            txdat_granted = 0;
            txrsp_granted = 0;
            txreq_lcrdv   = 1'b0;
            txdat_lcrdv   = 1'b0;
            txrsp_lcrdv   = 1'b0;
            rxrsp_flitv   = 1'b0;
            rxdat_flitv   = 1'b0;
            rxsnp_flitv   = 1'b0;
        end else begin

            // Credits from the design
            rxrsp_credits = rxrsp_credits + (rxrsp_lcrdv === 1'b1);
            rxdat_credits = rxdat_credits + (rxdat_lcrdv === 1'b1);
            rxsnp_credits = rxsnp_credits + (rxsnp_lcrdv === 1'b1);

            // Requests
            if (txreq_flitv === 1'b1) begin
                txreq_granted = txreq_granted - 1;
                case (txreq_flit[51:48])
                    4'h1: begin
                        read_queue.push_back(txreq_flit[47:40]);
                        read_addr.push_back(txreq_flit[39:0]);
                    end
                    4'h2, 4'h3: begin
                        write_address[txreq_flit[47:40]] = txreq_flit[39:0];
                        writes_seen = writes_seen + 1;
                    end
                    default: fail($sformatf("txreq opcode %h", txreq_flit[51:48]));
                endcase
            end

            // Write data, merged by byte enable
            if (txdat_flitv === 1'b1) begin
                logic [39:0]  address;
                logic [255:0] data;
                txdat_granted = txdat_granted - 1;
                address = write_address[txdat_flit[296:289]];
                data    = read_memory(address);
                for (int byte_index = 0; byte_index < 32; byte_index++) begin
                    if (txdat_flit[256 + byte_index]) begin
                        data[8*byte_index +: 8] = txdat_flit[8*byte_index +: 8];
                    end
                end
                memory[address] = data;
                comp_queue.push_back(txdat_flit[296:289]);
            end

            // Snoop answers
            if (txrsp_flitv === 1'b1) begin
                txrsp_granted = txrsp_granted - 1;
                if (txrsp_flit[13:10] !== 4'h2) begin
                    fail($sformatf("txrsp opcode %h", txrsp_flit[13:10]));
                end
                snoop_resp[txrsp_flit[9:2]]     = txrsp_flit[1:0];
                snoop_answered[txrsp_flit[9:2]] = 1'b1;
            end

            // Credits to the design
            txreq_lcrdv = txreq_granted < MAX_CREDITS;
            txdat_lcrdv = txdat_granted < MAX_CREDITS;
            txrsp_lcrdv = txrsp_granted < MAX_CREDITS;
            txreq_granted = txreq_granted + txreq_lcrdv;
            txdat_granted = txdat_granted + txdat_lcrdv;
            txrsp_granted = txrsp_granted + txrsp_lcrdv;

            // Read data, completions and snoops
            rxdat_flitv = 1'b0;
            if (read_queue.size() > 0 && rxdat_credits > 0) begin
                rxdat_flitv   = 1'b1;
                rxdat_flit    = {read_queue.pop_front(), 2'b00, read_memory(read_addr.pop_front())};
                rxdat_credits = rxdat_credits - 1;
            end
            rxrsp_flitv = 1'b0;
            if (comp_queue.size() > 0 && rxrsp_credits > 0) begin
                rxrsp_flitv   = 1'b1;
                rxrsp_flit    = {4'h1, comp_queue.pop_front(), 2'b00};
                rxrsp_credits = rxrsp_credits - 1;
            end
            rxsnp_flitv = 1'b0;
            if (snoop_queue.size() > 0 && rxsnp_credits > 0) begin
                rxsnp_flitv   = 1'b1;
                rxsnp_flit    = snoop_queue.pop_front();
                rxsnp_credits = rxsnp_credits - 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Client 0
    // -------------------------------------------------------------------------

    logic         answered [0:63];
    logic [255:0] answer   [0:63];
    logic         answer_error [0:63];

    initial begin
        req_valid = 1'b0;
        req_op    = '0;
        req_addr  = '0;
        req_wdata = '0;
        req_wmask = '0;
        req_id    = '0;
        for (int id = 0; id < 64; id++) begin
            answered[id] = 1'b0;
        end
    end

    always @(negedge clk_gpu) begin
        if (rsp_valid[0] === 1'b1) begin
            answered[rsp_id[0]]     = 1'b1;
            answer[rsp_id[0]]       = rsp_rdata[0];
            answer_error[rsp_id[0]] = rsp_error[0];
        end
    end

    // Valid rises at a falling edge and is taken at the next rising edge at
    // which ready is 1.
    task automatic send(input logic [1:0] op, input logic [39:0] address,
                        input logic [255:0] data, input logic [31:0] mask, input logic [5:0] id);
        integer waited;
        @(negedge clk_gpu);
        req_valid = 1'b1;
        req_op    = op;
        req_addr  = address;
        req_wdata = data;
        req_wmask = mask;
        req_id    = id;
        waited    = 0;
        while (req_ready[0] !== 1'b1 && waited < RSP_TIMEOUT) begin
            @(negedge clk_gpu);
            waited = waited + 1;
        end
        if (req_ready[0] !== 1'b1) begin
            fail($sformatf("client 0 request to %h not taken", address));
        end
        @(negedge clk_gpu);
        req_valid = 1'b0;
    endtask

    task automatic store(input logic [39:0] address, input logic [255:0] data, input logic [31:0] mask);
        send(2'd1, address, data, mask, 6'd0);
    endtask

    task automatic load(input logic [39:0] address, input logic [5:0] id, input logic [255:0] expected);
        integer waited;
        answered[id] = 1'b0;
        send(2'd0, address, '0, '0, id);
        waited = 0;
        while (!answered[id] && waited < RSP_TIMEOUT) begin
            @(negedge clk_gpu);
            waited = waited + 1;
        end
        if (!answered[id]) begin
            fail($sformatf("load of %h got no response", address));
        end else if (answer_error[id] !== 1'b0 || answer[id] !== expected) begin
            fail($sformatf("load of %h returned %h (error %b), expected %h",
                           address, answer[id], answer_error[id], expected));
        end
    endtask

    // -------------------------------------------------------------------------
    // Power manager
    // -------------------------------------------------------------------------

    // The handshake is driven at the fabric clock's falling edge
    task automatic power_down;
        integer waited;
        @(negedge clk_fabric);
        pm_off_req = 1'b1;
        waited = 0;
        while (pm_off_ack !== 1'b1 && waited < DOWN_TIMEOUT) begin
            @(negedge clk_fabric);
            waited = waited + 1;
        end
        if (pm_off_ack !== 1'b1) begin
            fail("pm_off_ack did not rise");
        end
        $display("POWER SEQUENCE: slices off after %0d fabric cycles", waited);
    endtask

    // pm_off_ack falls last, so every client port is open by then
    logic [3:0] ready_seen;

    always @(negedge clk_gpu) begin
        ready_seen = ready_seen | (req_ready & {4{pm_off_req === 1'b0}});
    end

    task automatic power_up;
        integer waited;
        @(negedge clk_fabric);
        ready_seen = 4'b0;
        pm_off_req = 1'b0;
        waited = 0;
        while (pm_off_ack !== 1'b0 && waited < UP_TIMEOUT) begin
            @(negedge clk_fabric);
            waited = waited + 1;
        end
        if (pm_off_ack !== 1'b0) begin
            fail("pm_off_ack did not fall");
        end else if (ready_seen !== 4'b1111) begin
            fail($sformatf("pm_off_ack fell before every client port opened (%b)", ready_seen));
        end
        $display("POWER SEQUENCE: slices on after %0d fabric cycles", waited);
    endtask

    // Off with the slice outputs unknown, snoops sent to every slice's lines
    task automatic stay_off;
        logic [7:0] txnid;
        force_slice_outputs;
        start_checking;
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int kind = 1; kind <= 2; kind++) begin
                txnid = 8'h40 + 8'(2 * slice + kind);
                snoop_answered[txnid] = 1'b0;
                snoop_queue.push_back({4'(kind), txnid, address_of(slice)});
            end
        end
        repeat (OFF_CYCLES) @(negedge clk_fabric);
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int kind = 1; kind <= 2; kind++) begin
                txnid = 8'h40 + 8'(2 * slice + kind);
                if (!snoop_answered[txnid]) begin
                    fail($sformatf("snoop %h to slice %0d not answered", txnid, slice));
                end else if (snoop_resp[txnid] !== 2'd0) begin
                    fail($sformatf("snoop %h to slice %0d answered %0d, not no copy", txnid, slice, snoop_resp[txnid]));
                end
            end
        end
        checking = 1'b0;
        release_slice_outputs;
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // One sector in each slice: slice [9:7], set [15:10], sector [6:5]
    function automatic logic [39:0] address_of(input integer slice);
        return 40'h12_3456_0000 | (40'(slice) << 7) | (40'(slice) << 10) | (40'd1 << 5);
    endfunction

    function automatic logic [255:0] merged(input logic [255:0] old_data, input logic [255:0] new_data);
        logic [255:0] value;
        value = old_data;
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            if (PARTIAL_MASK[byte_index]) begin
                value[8*byte_index +: 8] = new_data[8*byte_index +: 8];
            end
        end
        return value;
    endfunction

    integer checked;

    // An unknown that got out tends to stall every later step, so the run
    // ends at the first phase with a failure.
    task automatic end_on_failure(input string phase);
        if (failures != 0) begin
            $error("POWER SEQUENCE FAIL: %0d failures by the end of %0s", failures, phase);
            $finish;
        end
    endtask

    initial begin
        pm_off_req   = 1'b1;
        rst_gpu_n    = 1'b0;
        rst_fabric_n = 1'b0;
        ready_seen   = 4'b0;
        checked      = 0;

        // Reset with the slices off and their outputs unknown
        force_slice_outputs;
        repeat (RESET_CYCLES) @(negedge clk_fabric);
        rst_gpu_n    = 1'b1;
        rst_fabric_n = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk_fabric);
        power_down;
        stay_off;
        end_on_failure("the first off period");

        // First power-up from unknown slice state, then one full-sector
        // write-back store in each slice, read back
        power_up;
        for (int slice = 0; slice < SLICES; slice++) begin
            store(address_of(slice), pattern(address_of(slice) + 1), 32'hffff_ffff);
        end
        for (int slice = 0; slice < SLICES; slice++) begin
            load(address_of(slice), 6'(slice), pattern(address_of(slice) + 1));
            checked = checked + 1;
        end
        end_on_failure("the first power-up");

        // Power-down drains the dirty sectors to the fabric
        power_down;
        for (int slice = 0; slice < SLICES; slice++) begin
            if (read_memory(address_of(slice)) !== pattern(address_of(slice) + 1)) begin
                fail($sformatf("slice %0d sector not drained to the fabric", slice));
            end
        end
        stay_off;
        end_on_failure("the second off period");

        // Second power-up: each sector fills from the fabric, then takes a
        // partial store that merges with it
        power_up;
        for (int slice = 0; slice < SLICES; slice++) begin
            load(address_of(slice), 6'(slice), pattern(address_of(slice) + 1));
            store(address_of(slice), pattern(address_of(slice) + 2), PARTIAL_MASK);
            load(address_of(slice), 6'(8 + slice),
                 merged(pattern(address_of(slice) + 1), pattern(address_of(slice) + 2)));
            checked = checked + 2;
        end

        end_on_failure("the second power-up");
        $display("POWER SEQUENCE PASS: %0d output samples known while off, %0d snoops answered no copy, %0d loads matched, %0d fabric writes",
                 samples, 4 * SLICES, checked, writes_seen);
        $finish;
    end

endmodule
