// =============================================================================
// siargao_l2.v : L2 cache top with eight slices
// =============================================================================

module siargao_l2 #(
    parameter NUM_SLICES = 8
) (
    // Clocks and resets
    input                       clk_gpu,
    input                       rst_gpu_n,
    input                       clk_fabric,
    input                       rst_fabric_n,

    // Client 0
    input                       client0_req_valid,
    output                      client0_req_ready,
    input  [1:0]                client0_req_op,
    input  [39:0]               client0_req_addr,
    input  [255:0]              client0_req_wdata,
    input  [31:0]               client0_req_wmask,
    input                       client0_req_policy,
    input  [5:0]                client0_req_id,
    output                      client0_rsp_valid,
    input                       client0_rsp_ready,
    output [255:0]              client0_rsp_rdata,
    output [5:0]                client0_rsp_id,
    output [1:0]                client0_rsp_op,
    output                      client0_rsp_error,

    // Client 1
    input                       client1_req_valid,
    output                      client1_req_ready,
    input  [1:0]                client1_req_op,
    input  [39:0]               client1_req_addr,
    input  [255:0]              client1_req_wdata,
    input  [31:0]               client1_req_wmask,
    input                       client1_req_policy,
    input  [5:0]                client1_req_id,
    output                      client1_rsp_valid,
    input                       client1_rsp_ready,
    output [255:0]              client1_rsp_rdata,
    output [5:0]                client1_rsp_id,
    output [1:0]                client1_rsp_op,
    output                      client1_rsp_error,

    // Client 2
    input                       client2_req_valid,
    output                      client2_req_ready,
    input  [1:0]                client2_req_op,
    input  [39:0]               client2_req_addr,
    input  [255:0]              client2_req_wdata,
    input  [31:0]               client2_req_wmask,
    input                       client2_req_policy,
    input  [5:0]                client2_req_id,
    output                      client2_rsp_valid,
    input                       client2_rsp_ready,
    output [255:0]              client2_rsp_rdata,
    output [5:0]                client2_rsp_id,
    output [1:0]                client2_rsp_op,
    output                      client2_rsp_error,

    // Client 3
    input                       client3_req_valid,
    output                      client3_req_ready,
    input  [1:0]                client3_req_op,
    input  [39:0]               client3_req_addr,
    input  [255:0]              client3_req_wdata,
    input  [31:0]               client3_req_wmask,
    input                       client3_req_policy,
    input  [5:0]                client3_req_id,
    output                      client3_rsp_valid,
    input                       client3_rsp_ready,
    output [255:0]              client3_rsp_rdata,
    output [5:0]                client3_rsp_id,
    output [1:0]                client3_rsp_op,
    output                      client3_rsp_error,

    // Fabric outgoing channels
    output                      fabric_txreq_flitv,
    output [51:0]               fabric_txreq_flit,
    input                       fabric_txreq_lcrdv,
    output                      fabric_txdat_flitv,
    output [296:0]              fabric_txdat_flit,
    input                       fabric_txdat_lcrdv,
    output                      fabric_txrsp_flitv,
    output [13:0]               fabric_txrsp_flit,
    input                       fabric_txrsp_lcrdv,

    // Fabric incoming channels
    input                       fabric_rxreq_flitv,
    input  [19:0]               fabric_rxreq_flit,
    output                      fabric_rxreq_lcrdv,
    input                       fabric_rxrsp_flitv,
    input  [13:0]               fabric_rxrsp_flit,
    output                      fabric_rxrsp_lcrdv,
    input                       fabric_rxdat_flitv,
    input  [265:0]              fabric_rxdat_flit,
    output                      fabric_rxdat_lcrdv,
    input                       fabric_rxsnp_flitv,
    input  [51:0]               fabric_rxsnp_flit,
    output                      fabric_rxsnp_lcrdv,

    // Power manager
    input                       pm_off_req,
    output                      pm_off_ack,

    // Scan
    input                       scan_en,
    input                       scan_mode,
    input  [3:0]                scan_in_gpu,
    output [3:0]                scan_out_gpu,
    input  [1:0]                scan_in_fabric,
    output [1:0]                scan_out_fabric,
    input  [NUM_SLICES*8-1:0]   scan_in_slice,
    output [NUM_SLICES*8-1:0]   scan_out_slice
);

    `include "l2_defs.vh"

    // Far slices sit at the ends of the two rows
    localparam [7:0] FAR_SLICES = 8'b1001_1001;

    // Each half holds the west or east columns of both rows
    localparam COLUMNS      = NUM_SLICES / 2;
    localparam HALF_COLUMNS = COLUMNS / 2;
    localparam HALF_SLICES  = NUM_SLICES / 2;

    // Memory word {type, addr, wdata, wmask, poison, tag}
    localparam MEM_W        = 2 + SADDR_W + DATA_W + MASK_W + 1 + NUM_CLIENTS + WTAG_W;

    // =========================================================================
    // Signals
    // =========================================================================

    // Resets
    reg                             gpu_rst_seen_n;
    reg                             gpu_rst_n;
    wire [NUM_CLIENTS-1:0]          client_rst_n;
    wire [NUM_CLIENTS-1:0]          client_settled;
    wire                            fabric_rst_n;
    wire                            fabric_early_n;
    wire                            fabric_settled;
    wire                            fabric_reset_gpu;
    wire [NUM_CLIENTS-1:0]          write_failed;

    // Client ports, flattened
    wire [NUM_CLIENTS-1:0]          client_req_valid;
    wire [NUM_CLIENTS-1:0]          client_req_ready;
    wire [NUM_CLIENTS*2-1:0]        client_req_op;
    wire [NUM_CLIENTS*ADDR_W-1:0]   client_req_addr;
    wire [NUM_CLIENTS*DATA_W-1:0]   client_req_wdata;
    wire [NUM_CLIENTS*MASK_W-1:0]   client_req_wmask;
    wire [NUM_CLIENTS-1:0]          client_req_policy;
    wire [NUM_CLIENTS*ID_W-1:0]     client_req_id;
    wire [NUM_CLIENTS-1:0]          client_rsp_valid;
    wire [NUM_CLIENTS-1:0]          client_rsp_ready;
    wire [NUM_CLIENTS*DATA_W-1:0]   client_rsp_rdata;
    wire [NUM_CLIENTS*ID_W-1:0]     client_rsp_id;
    wire [NUM_CLIENTS*2-1:0]        client_rsp_op;
    wire [NUM_CLIENTS-1:0]          client_rsp_error;

    // Slice inputs
    wire [NUM_SLICES-1:0]           slice_clk;
    wire [NUM_SLICES-1:0]           slice_rst_n;
    wire [NUM_SLICES-1:0]           req_valid;
    wire [NUM_SLICES*2-1:0]         req_op;
    wire [NUM_SLICES*SADDR_W-1:0]   req_addr;
    wire [NUM_SLICES*DATA_W-1:0]    req_wdata;
    wire [NUM_SLICES*MASK_W-1:0]    req_wmask;
    wire [NUM_SLICES-1:0]           req_policy;
    wire [NUM_SLICES*CLIENT_W-1:0]  req_client;
    wire [NUM_SLICES*ID_W-1:0]      req_id;
    wire [NUM_SLICES-1:0]           rsp_ready;
    wire [NUM_SLICES-1:0]           mem_ready;
    wire [NUM_SLICES-1:0]           fill_valid;
    wire                            fill_type;
    wire [2:0]                      fill_tag;
    wire [SADDR_W-1:0]              fill_addr;
    wire [DATA_W-1:0]               fill_rdata;
    wire                            fill_error;
    wire [NUM_SLICES-1:0]           ack_valid;
    wire [WTAG_W-1:0]               ack_tag;
    wire                            ack_error;
    wire                            mode_wt;
    wire [NUM_SLICES-1:0]           ctl_drain;

    // Slice outputs before the clamps
    wire [NUM_SLICES-1:0]           raw_req_ready;
    wire [NUM_SLICES-1:0]           raw_rsp_valid;
    wire [NUM_SLICES*CLIENT_W-1:0]  raw_rsp_client;
    wire [NUM_SLICES*ID_W-1:0]      raw_rsp_id;
    wire [NUM_SLICES*DATA_W-1:0]    raw_rsp_rdata;
    wire [NUM_SLICES-1:0]           raw_rsp_error;
    wire [NUM_SLICES-1:0]           raw_mem_valid;
    wire [NUM_SLICES*2-1:0]         raw_mem_type;
    wire [NUM_SLICES*SADDR_W-1:0]   raw_mem_addr;
    wire [NUM_SLICES*DATA_W-1:0]    raw_mem_wdata;
    wire [NUM_SLICES*MASK_W-1:0]    raw_mem_wmask;
    wire [NUM_SLICES-1:0]           raw_mem_poison;
    wire [NUM_SLICES*NUM_CLIENTS-1:0] raw_mem_clients;
    wire [NUM_SLICES*WTAG_W-1:0]    raw_mem_tag;
    wire [NUM_SLICES-1:0]           raw_fill_ready;
    wire [NUM_SLICES-1:0]           raw_ctl_ready;
    wire [NUM_SLICES-1:0]           raw_ctl_idle;
    wire [NUM_SLICES-1:0]           raw_ctl_inv_done;
    wire [NUM_SLICES*NUM_CLIENTS-1:0] raw_ctl_client_hold;
    wire [NUM_SLICES-1:0]           raw_ctl_load_hold;
    wire [NUM_SLICES*8-1:0]         raw_scan_out;

    // Slice outputs after the clamps
    wire [NUM_SLICES-1:0]           req_ready;
    wire [NUM_SLICES-1:0]           rsp_valid;
    wire [NUM_SLICES*CLIENT_W-1:0]  rsp_client;
    wire [NUM_SLICES*ID_W-1:0]      rsp_id;
    wire [NUM_SLICES*DATA_W-1:0]    rsp_rdata;
    wire [NUM_SLICES-1:0]           rsp_error;
    wire [NUM_SLICES-1:0]           mem_valid;
    wire [NUM_SLICES*2-1:0]         mem_type;
    wire [NUM_SLICES*SADDR_W-1:0]   mem_addr;
    wire [NUM_SLICES*DATA_W-1:0]    mem_wdata;
    wire [NUM_SLICES*MASK_W-1:0]    mem_wmask;
    wire [NUM_SLICES-1:0]           mem_poison;
    wire [NUM_SLICES*NUM_CLIENTS-1:0] mem_clients;
    wire [NUM_SLICES*WTAG_W-1:0]    mem_tag;
    wire [NUM_SLICES-1:0]           fill_ready;
    wire [NUM_SLICES-1:0]           ctl_ready;
    wire [NUM_SLICES-1:0]           ctl_idle;
    wire [NUM_SLICES-1:0]           ctl_inv_done;
    wire [NUM_SLICES*NUM_CLIENTS-1:0] ctl_client_hold;
    wire [NUM_SLICES-1:0]           ctl_load_hold;

    // Slice inputs, one copy per slice
    wire [NUM_SLICES-1:0]           slice_fill_valid;
    wire [NUM_SLICES-1:0]           slice_fill_type;
    wire [NUM_SLICES*3-1:0]         slice_fill_tag;
    wire [NUM_SLICES*SADDR_W-1:0]   slice_fill_addr;
    wire [NUM_SLICES*DATA_W-1:0]    slice_fill_rdata;
    wire [NUM_SLICES-1:0]           slice_fill_error;
    wire [NUM_SLICES-1:0]           slice_ack_valid;
    wire [NUM_SLICES*WTAG_W-1:0]    slice_ack_tag;
    wire [NUM_SLICES-1:0]           slice_ack_error;
    wire [NUM_SLICES-1:0]           slice_wt_mode;
    wire [NUM_SLICES-1:0]           slice_drain;

    // Memory channels merged by halves
    wire [1:0]                      merge_valid;
    wire [2*HALF_SLICES-1:0]        merge_channel;
    wire [2*2-1:0]                  merge_type;
    wire [2*SADDR_W-1:0]            merge_addr;
    wire [2*DATA_W-1:0]             merge_wdata;
    wire [2*MASK_W-1:0]             merge_wmask;
    wire [1:0]                      merge_poison;
    wire [2*NUM_CLIENTS-1:0]        merge_clients;
    wire [2*WTAG_W-1:0]             merge_tag;
    wire [1:0]                      merge_busy;
    wire [NUM_SLICES-1:0]           credit_return;
    wire [NUM_SLICES-1:0]           channel_idle;
    wire [NUM_SLICES-1:0]           slice_hold;

    // Release engine side of the slice stages
    wire [NUM_SLICES-1:0]           engine_fill_ready;
    wire [NUM_SLICES-1:0]           engine_inv_done;
    wire [NUM_SLICES-1:0]           stage_ctl_idle;
    wire [NUM_SLICES-1:0]           stage_ctl_ready;

    // Releases and local answers
    wire [NUM_SLICES-1:0]           taken_release;
    wire [NUM_SLICES*CLIENT_W-1:0]  taken_client;
    wire [NUM_CLIENTS-1:0]          rel_start_valid;
    wire [NUM_CLIENTS*ID_W-1:0]     rel_start_id;
    wire [NUM_CLIENTS-1:0]          rel_start_error;
    wire [NUM_CLIENTS-1:0]          rel_done_valid;
    wire [NUM_CLIENTS-1:0]          rel_done_ready;
    wire [NUM_CLIENTS*ID_W-1:0]     rel_done_id;
    wire [NUM_CLIENTS-1:0]          rel_done_error;
    wire [NUM_CLIENTS-1:0]          rel_done;
    wire [NUM_CLIENTS-1:0]          local_valid;
    wire [NUM_CLIENTS-1:0]          local_ready;
    wire [NUM_CLIENTS*ID_W-1:0]     local_id;

    // Link, GPU side
    wire                            tx_valid;
    wire                            tx_ready;
    wire [3:0]                      tx_opcode;
    wire [7:0]                      tx_txnid;
    wire [ADDR_W-1:0]               tx_addr;
    wire                            tx_poison;
    wire [MASK_W-1:0]               tx_be;
    wire [DATA_W-1:0]               tx_data;
    wire                            snprsp_valid;
    wire                            snprsp_ready;
    wire [7:0]                      snprsp_txnid;
    wire [1:0]                      snprsp_resp;
    wire                            comp_valid;
    wire                            comp_ready;
    wire [7:0]                      comp_txnid;
    wire                            comp_error;
    wire                            rdat_valid;
    wire                            rdat_ready;
    wire [7:0]                      rdat_txnid;
    wire                            rdat_error;
    wire [DATA_W-1:0]               rdat_data;
    wire                            snp_valid;
    wire                            snp_ready;
    wire                            snp_invalidating;
    wire [7:0]                      snp_txnid;
    wire [ADDR_W-1:0]               snp_addr;
    wire                            cfg_valid;
    wire                            cfg_wt_mode;

    // Power control
    wire [NUM_SLICES-1:0]           iso_enable;
    wire                            wt_force;
    wire                            drain_start;
    wire                            drain_done;
    wire                            traffic_stop;
    wire                            slices_off;
    wire                            release_idle;
    wire                            engine_idle;
    wire                            return_idle;
    wire                            request_idle;
    wire                            test_enable;

    genvar i;
    genvar m;

    // =========================================================================
    // Resets
    // =========================================================================

    // Each client's handshakes take a synchronizer of their own, in the
    // client's port band, so the force never crosses the spine. They are held
    // off from the pin until the synchronous reset has acted, so a port never
    // accepts a transfer that the reset then drops.
    generate
        for (i = 0; i < NUM_CLIENTS; i = i + 1) begin : g_client_reset
            l2_port_reset u_port_reset (
                .clk       (clk_gpu),
                .rst_pin_n (rst_gpu_n),
                .rst_n     (client_rst_n[i]),
                .settled   (client_settled[i])
            );
        end
    endgenerate

    // The GPU domain is reset only when every client synchronizer took the
    // pin low. A pulse that some first stages miss then resets nothing, and
    // every port that saw it stays closed until this register has acted.
    // The reset lasts two cycles at least, because each slice takes it one
    // cycle after the top and must be in reset while the top's return
    // stages still are.
    always @(posedge clk_gpu) begin
        gpu_rst_seen_n <= |client_rst_n;
        gpu_rst_n      <= (|client_rst_n) & gpu_rst_seen_n;
    end

    l2_reset_sync u_fabric_reset_sync (
        .clk       (clk_fabric),
        .rst_pin_n (rst_fabric_n),
        .rst_n     (fabric_rst_n),
        .early_n   (fabric_early_n),
        .settled   (fabric_settled)
    );

    // =========================================================================
    // Client ports
    // =========================================================================

    assign client_req_valid  = {client3_req_valid, client2_req_valid, client1_req_valid, client0_req_valid};
    assign client_req_op     = {client3_req_op, client2_req_op, client1_req_op, client0_req_op};
    assign client_req_addr   = {client3_req_addr, client2_req_addr, client1_req_addr, client0_req_addr};
    assign client_req_wdata  = {client3_req_wdata, client2_req_wdata, client1_req_wdata, client0_req_wdata};
    assign client_req_wmask  = {client3_req_wmask, client2_req_wmask, client1_req_wmask, client0_req_wmask};
    assign client_req_policy = {client3_req_policy, client2_req_policy, client1_req_policy, client0_req_policy};
    assign client_req_id     = {client3_req_id, client2_req_id, client1_req_id, client0_req_id};
    assign client_rsp_ready  = {client3_rsp_ready, client2_rsp_ready, client1_rsp_ready, client0_rsp_ready};

    assign {client3_req_ready, client2_req_ready, client1_req_ready, client0_req_ready} = client_req_ready;
    assign {client3_rsp_valid, client2_rsp_valid, client1_rsp_valid, client0_rsp_valid} = client_rsp_valid;
    assign {client3_rsp_rdata, client2_rsp_rdata, client1_rsp_rdata, client0_rsp_rdata} = client_rsp_rdata;
    assign {client3_rsp_id, client2_rsp_id, client1_rsp_id, client0_rsp_id}             = client_rsp_id;
    assign {client3_rsp_op, client2_rsp_op, client1_rsp_op, client0_rsp_op}             = client_rsp_op;
    assign {client3_rsp_error, client2_rsp_error, client1_rsp_error, client0_rsp_error} = client_rsp_error;

    // =========================================================================
    // Request crossbar
    // =========================================================================

    l2_xbar_req #(
        .NUM_SLICES (NUM_SLICES),
        .FAR_SLICES (FAR_SLICES)
    ) u_xbar_req (
        .clk               (clk_gpu),
        .rst_n             (gpu_rst_n),
        .reset_settled     (client_settled),
        .test_enable       (test_enable),
        .traffic_stop      (traffic_stop),
        .fabric_reset      (fabric_reset_gpu),
        .write_failed      (write_failed),
        .client_req_valid  (client_req_valid),
        .client_req_ready  (client_req_ready),
        .client_req_op     (client_req_op),
        .client_req_addr   (client_req_addr),
        .client_req_wdata  (client_req_wdata),
        .client_req_wmask  (client_req_wmask),
        .client_req_policy (client_req_policy),
        .client_req_id     (client_req_id),
        .slice_req_valid   (req_valid),
        .slice_req_ready   (req_ready),
        .slice_req_op      (req_op),
        .slice_req_addr    (req_addr),
        .slice_req_wdata   (req_wdata),
        .slice_req_wmask   (req_wmask),
        .slice_req_policy  (req_policy),
        .slice_req_client  (req_client),
        .slice_req_id      (req_id),
        .slice_hold        (slice_hold),
        .taken_release     (taken_release),
        .taken_client      (taken_client),
        .rel_start_valid   (rel_start_valid),
        .rel_start_id      (rel_start_id),
        .rel_start_error   (rel_start_error),
        .rel_done          (rel_done),
        .local_valid       (local_valid),
        .local_ready       (local_ready),
        .local_id          (local_id),
        .slice_client_hold (ctl_client_hold),
        .slice_load_hold   (ctl_load_hold),
        .request_idle      (request_idle)
    );

    assign rel_done = rel_done_valid & rel_done_ready;

    // =========================================================================
    // Slices
    // =========================================================================

    generate
        for (i = 0; i < NUM_SLICES; i = i + 1) begin : g_slice
            // Each slice takes the top's slice count. A bench that puts the
            // hardened slice's netlist, built at the default count and so
            // without the parameter, in the slices' place defines
            // L2_SLICE_AT_DEFAULT_COUNT, which is legal only at 8 slices.
            l2_slice
`ifndef L2_SLICE_AT_DEFAULT_COUNT
            #(
                .NUM_SLICES (NUM_SLICES)
            )
`endif
            u_slice (
                .clk_gpu      (slice_clk[i]),
                .rst_n        (slice_rst_n[i]),
                .req_valid    (req_valid[i]),
                .req_ready    (raw_req_ready[i]),
                .req_op       (req_op[2*i +: 2]),
                .req_addr     (req_addr[SADDR_W*i +: SADDR_W]),
                .req_wdata    (req_wdata[DATA_W*i +: DATA_W]),
                .req_wmask    (req_wmask[MASK_W*i +: MASK_W]),
                .req_policy   (req_policy[i]),
                .req_client   (req_client[CLIENT_W*i +: CLIENT_W]),
                .req_id       (req_id[ID_W*i +: ID_W]),
                .rsp_valid    (raw_rsp_valid[i]),
                .rsp_ready    (rsp_ready[i]),
                .rsp_client   (raw_rsp_client[CLIENT_W*i +: CLIENT_W]),
                .rsp_id       (raw_rsp_id[ID_W*i +: ID_W]),
                .rsp_rdata    (raw_rsp_rdata[DATA_W*i +: DATA_W]),
                .rsp_error    (raw_rsp_error[i]),
                .mem_valid    (raw_mem_valid[i]),
                .mem_ready    (mem_ready[i]),
                .mem_type     (raw_mem_type[2*i +: 2]),
                .mem_addr     (raw_mem_addr[SADDR_W*i +: SADDR_W]),
                .mem_wdata    (raw_mem_wdata[DATA_W*i +: DATA_W]),
                .mem_wmask    (raw_mem_wmask[MASK_W*i +: MASK_W]),
                .mem_poison   (raw_mem_poison[i]),
                .mem_clients  (raw_mem_clients[NUM_CLIENTS*i +: NUM_CLIENTS]),
                .mem_tag      (raw_mem_tag[WTAG_W*i +: WTAG_W]),
                .fill_valid   (slice_fill_valid[i]),
                .fill_ready   (raw_fill_ready[i]),
                .fill_type    (slice_fill_type[i]),
                .fill_tag     (slice_fill_tag[3*i +: 3]),
                .fill_addr    (slice_fill_addr[SADDR_W*i +: SADDR_W]),
                .fill_rdata   (slice_fill_rdata[DATA_W*i +: DATA_W]),
                .fill_error   (slice_fill_error[i]),
                .ack_valid    (slice_ack_valid[i]),
                .ack_tag      (slice_ack_tag[WTAG_W*i +: WTAG_W]),
                .ack_error    (slice_ack_error[i]),
                .ctl_wt_mode  (slice_wt_mode[i]),
                .ctl_drain    (slice_drain[i]),
                .ctl_ready    (raw_ctl_ready[i]),
                .ctl_idle     (raw_ctl_idle[i]),
                .ctl_inv_done (raw_ctl_inv_done[i]),
                .ctl_client_hold (raw_ctl_client_hold[NUM_CLIENTS*i +: NUM_CLIENTS]),
                .ctl_load_hold   (raw_ctl_load_hold[i]),
                .scan_en      (scan_en),
                .scan_mode    (scan_mode),
                .scan_in      (scan_in_slice[SLICE_CHAINS*i +: SLICE_CHAINS]),
                .scan_out     (raw_scan_out[SLICE_CHAINS*i +: SLICE_CHAINS])
            );
        end
    endgenerate

    // =========================================================================
    // Isolation
    // =========================================================================

    l2_iso #(
        .NUM_SLICES (NUM_SLICES)
    ) u_iso (
        .iso_enable       (iso_enable),
        .raw_req_ready    (raw_req_ready),
        .raw_rsp_valid    (raw_rsp_valid),
        .raw_rsp_client   (raw_rsp_client),
        .raw_rsp_id       (raw_rsp_id),
        .raw_rsp_rdata    (raw_rsp_rdata),
        .raw_rsp_error    (raw_rsp_error),
        .raw_mem_valid    (raw_mem_valid),
        .raw_mem_type     (raw_mem_type),
        .raw_mem_addr     (raw_mem_addr),
        .raw_mem_wdata    (raw_mem_wdata),
        .raw_mem_wmask    (raw_mem_wmask),
        .raw_mem_poison   (raw_mem_poison),
        .raw_mem_clients  (raw_mem_clients),
        .raw_mem_tag      (raw_mem_tag),
        .raw_fill_ready   (raw_fill_ready),
        .raw_ctl_ready    (raw_ctl_ready),
        .raw_ctl_idle     (raw_ctl_idle),
        .raw_ctl_inv_done (raw_ctl_inv_done),
        .raw_ctl_client_hold (raw_ctl_client_hold),
        .raw_ctl_load_hold   (raw_ctl_load_hold),
        .raw_scan_out     (raw_scan_out),
        .req_ready        (req_ready),
        .rsp_valid        (rsp_valid),
        .rsp_client       (rsp_client),
        .rsp_id           (rsp_id),
        .rsp_rdata        (rsp_rdata),
        .rsp_error        (rsp_error),
        .mem_valid        (mem_valid),
        .mem_type         (mem_type),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_wmask        (mem_wmask),
        .mem_poison       (mem_poison),
        .mem_clients      (mem_clients),
        .mem_tag          (mem_tag),
        .fill_ready       (fill_ready),
        .ctl_ready        (ctl_ready),
        .ctl_idle         (ctl_idle),
        .ctl_inv_done     (ctl_inv_done),
        .ctl_client_hold  (ctl_client_hold),
        .ctl_load_hold    (ctl_load_hold),
        .scan_out         (scan_out_slice)
    );

    // =========================================================================
    // Slice stages
    // =========================================================================

    // Every slice input that the release engine drives comes from a register
    // beside the slice, because the slice expects its inputs early.
    generate
        for (i = 0; i < NUM_SLICES; i = i + 1) begin : g_stage
            l2_release_stage #(
                .NUM_SLICES (NUM_SLICES)
            ) u_stage (
                .clk              (clk_gpu),
                .rst_n            (gpu_rst_n),
                .test_enable      (test_enable),
                .fill_valid       (fill_valid[i]),
                .fill_ready       (engine_fill_ready[i]),
                .fill_type        (fill_type),
                .fill_tag         (fill_tag),
                .fill_addr        (fill_addr),
                .fill_rdata       (fill_rdata),
                .fill_error       (fill_error),
                .slice_fill_valid (slice_fill_valid[i]),
                .slice_fill_ready (fill_ready[i]),
                .slice_fill_type  (slice_fill_type[i]),
                .slice_fill_tag   (slice_fill_tag[3*i +: 3]),
                .slice_fill_addr  (slice_fill_addr[SADDR_W*i +: SADDR_W]),
                .slice_fill_rdata (slice_fill_rdata[DATA_W*i +: DATA_W]),
                .slice_fill_error (slice_fill_error[i]),
                .ack_valid        (ack_valid[i]),
                .ack_tag          (ack_tag),
                .ack_error        (ack_error),
                .slice_ack_valid  (slice_ack_valid[i]),
                .slice_ack_tag    (slice_ack_tag[WTAG_W*i +: WTAG_W]),
                .slice_ack_error  (slice_ack_error[i]),
                .wt_mode          (mode_wt),
                .drain            (ctl_drain[i]),
                .slice_wt_mode    (slice_wt_mode[i]),
                .slice_drain      (slice_drain[i]),
                .slice_inv_done   (ctl_inv_done[i]),
                .slice_ctl_idle   (ctl_idle[i]),
                .slice_ctl_ready  (ctl_ready[i]),
                .inv_done         (engine_inv_done[i]),
                .ctl_idle         (stage_ctl_idle[i]),
                .ctl_ready        (stage_ctl_ready[i])
            );
        end
    endgenerate

    // =========================================================================
    // Memory channel merges
    // =========================================================================

    // The four channels of a half share one bus to the release engine, so
    // one channel per half runs along the spine instead of one per slice.
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_mem_merge
            wire [HALF_SLICES-1:0]       channel_valid;
            wire [HALF_SLICES-1:0]       channel_ready;
            wire [HALF_SLICES*MEM_W-1:0] channel_word;
            wire [HALF_SLICES-1:0]       channel_credit;
            wire [HALF_SLICES-1:0]       channel_empty;
            wire [MEM_W-1:0]             merged_word;

            for (m = 0; m < HALF_SLICES; m = m + 1) begin : g_channel
                localparam SLICE = (m / HALF_COLUMNS) * COLUMNS + i * HALF_COLUMNS + (m % HALF_COLUMNS);

                assign channel_valid[m]                = mem_valid[SLICE];
                assign mem_ready[SLICE]                = channel_ready[m];
                assign channel_word[MEM_W*m +: MEM_W]  = {mem_type[2*SLICE +: 2],
                                                          mem_addr[SADDR_W*SLICE +: SADDR_W],
                                                          mem_wdata[DATA_W*SLICE +: DATA_W],
                                                          mem_wmask[MASK_W*SLICE +: MASK_W],
                                                          mem_poison[SLICE],
                                                          mem_clients[NUM_CLIENTS*SLICE +: NUM_CLIENTS],
                                                          mem_tag[WTAG_W*SLICE +: WTAG_W]};
                assign channel_credit[m]               = credit_return[SLICE];
                assign channel_idle[SLICE]             = channel_empty[m];
            end

            l2_mem_merge #(
                .CHANNELS (HALF_SLICES),
                .WIDTH    (MEM_W)
            ) u_merge (
                .clk           (clk_gpu),
                .rst_n         (gpu_rst_n),
                .in_valid      (channel_valid),
                .in_ready      (channel_ready),
                .in_data       (channel_word),
                .credit_return (channel_credit),
                .out_valid     (merge_valid[i]),
                .out_channel   (merge_channel[HALF_SLICES*i +: HALF_SLICES]),
                .out_data      (merged_word),
                .idle          (channel_empty),
                .busy          (merge_busy[i])
            );

            assign {merge_type[2*i +: 2],
                    merge_addr[SADDR_W*i +: SADDR_W],
                    merge_wdata[DATA_W*i +: DATA_W],
                    merge_wmask[MASK_W*i +: MASK_W],
                    merge_poison[i],
                    merge_clients[NUM_CLIENTS*i +: NUM_CLIENTS],
                    merge_tag[WTAG_W*i +: WTAG_W]} = merged_word;
        end
    endgenerate

    // =========================================================================
    // Return paths
    // =========================================================================

    l2_xbar_rsp #(
        .NUM_SLICES (NUM_SLICES)
    ) u_xbar_rsp (
        .clk              (clk_gpu),
        .rst_n            (gpu_rst_n),
        .reset_settled    (client_settled),
        .test_enable      (test_enable),
        .slice_rsp_valid  (rsp_valid),
        .slice_rsp_ready  (rsp_ready),
        .slice_rsp_client (rsp_client),
        .slice_rsp_id     (rsp_id),
        .slice_rsp_rdata  (rsp_rdata),
        .slice_rsp_error  (rsp_error),
        .rel_done_valid   (rel_done_valid),
        .rel_done_ready   (rel_done_ready),
        .rel_done_id      (rel_done_id),
        .rel_done_error   (rel_done_error),
        .local_valid      (local_valid),
        .local_ready      (local_ready),
        .local_id         (local_id),
        .client_rsp_valid (client_rsp_valid),
        .client_rsp_ready (client_rsp_ready),
        .client_rsp_rdata (client_rsp_rdata),
        .client_rsp_id    (client_rsp_id),
        .client_rsp_op    (client_rsp_op),
        .client_rsp_error (client_rsp_error),
        .return_idle      (return_idle)
    );

    // =========================================================================
    // Release engine
    // =========================================================================

    l2_release #(
        .NUM_SLICES (NUM_SLICES)
    ) u_release (
        .clk              (clk_gpu),
        .rst_n            (gpu_rst_n),
        .test_enable      (test_enable),
        .merge_valid      (merge_valid),
        .merge_channel    (merge_channel),
        .merge_type       (merge_type),
        .merge_addr       (merge_addr),
        .merge_wdata      (merge_wdata),
        .merge_wmask      (merge_wmask),
        .merge_poison     (merge_poison),
        .merge_clients    (merge_clients),
        .merge_tag        (merge_tag),
        .credit_return    (credit_return),
        .channel_idle     (channel_idle),
        .slice_hold       (slice_hold),
        .fill_valid       (fill_valid),
        .fill_ready       (engine_fill_ready),
        .fill_type        (fill_type),
        .fill_tag         (fill_tag),
        .fill_addr        (fill_addr),
        .fill_rdata       (fill_rdata),
        .fill_error       (fill_error),
        .ack_valid        (ack_valid),
        .ack_tag          (ack_tag),
        .ack_error        (ack_error),
        .inv_done         (engine_inv_done),
        .taken_release    (taken_release),
        .taken_client     (taken_client),
        .rel_start_valid  (rel_start_valid),
        .rel_start_id     (rel_start_id),
        .rel_start_error  (rel_start_error),
        .rel_done_valid   (rel_done_valid),
        .rel_done_ready   (rel_done_ready),
        .rel_done_id      (rel_done_id),
        .rel_done_error   (rel_done_error),
        .tx_valid         (tx_valid),
        .tx_ready         (tx_ready),
        .tx_opcode        (tx_opcode),
        .tx_txnid         (tx_txnid),
        .tx_addr          (tx_addr),
        .tx_poison        (tx_poison),
        .tx_be            (tx_be),
        .tx_data          (tx_data),
        .snprsp_valid     (snprsp_valid),
        .snprsp_ready     (snprsp_ready),
        .snprsp_txnid     (snprsp_txnid),
        .snprsp_resp      (snprsp_resp),
        .comp_valid       (comp_valid),
        .comp_ready       (comp_ready),
        .comp_txnid       (comp_txnid),
        .comp_error       (comp_error),
        .rdat_valid       (rdat_valid),
        .rdat_ready       (rdat_ready),
        .rdat_txnid       (rdat_txnid),
        .rdat_error       (rdat_error),
        .rdat_data        (rdat_data),
        .snp_valid        (snp_valid),
        .snp_ready        (snp_ready),
        .snp_invalidating (snp_invalidating),
        .snp_txnid        (snp_txnid),
        .snp_addr         (snp_addr),
        .cfg_valid        (cfg_valid),
        .cfg_wt_mode      (cfg_wt_mode),
        .fabric_reset_gpu (fabric_reset_gpu),
        .write_failed     (write_failed),
        .mode_wt          (mode_wt),
        .wt_force         (wt_force),
        .drain_start      (drain_start),
        .drain_done       (drain_done),
        .release_idle     (release_idle),
        .slices_off       (slices_off),
        .ctl_drain        (ctl_drain)
    );

    // =========================================================================
    // Fabric link
    // =========================================================================

    l2_fabric_link #(
        .NUM_SLICES (NUM_SLICES)
    ) u_fabric_link (
        .clk_gpu             (clk_gpu),
        .rst_gpu_n           (gpu_rst_n),
        .clk_fabric          (clk_fabric),
        .rst_fabric_pin_n    (fabric_settled),
        .rst_fabric_n        (fabric_rst_n),
        .rst_fabric_early_n  (fabric_early_n),
        .gpu_ready_for_link  (gpu_rst_n),
        .test_enable         (test_enable),
        .fabric_reset_gpu    (fabric_reset_gpu),
        .tx_valid            (tx_valid),
        .tx_ready            (tx_ready),
        .tx_opcode           (tx_opcode),
        .tx_txnid            (tx_txnid),
        .tx_addr             (tx_addr),
        .tx_poison           (tx_poison),
        .tx_be               (tx_be),
        .tx_data             (tx_data),
        .snprsp_valid        (snprsp_valid),
        .snprsp_ready        (snprsp_ready),
        .snprsp_txnid        (snprsp_txnid),
        .snprsp_resp         (snprsp_resp),
        .comp_valid          (comp_valid),
        .comp_ready          (comp_ready),
        .comp_txnid          (comp_txnid),
        .comp_error          (comp_error),
        .rdat_valid          (rdat_valid),
        .rdat_ready          (rdat_ready),
        .rdat_txnid          (rdat_txnid),
        .rdat_error          (rdat_error),
        .rdat_data           (rdat_data),
        .snp_valid           (snp_valid),
        .snp_ready           (snp_ready),
        .snp_invalidating    (snp_invalidating),
        .snp_txnid           (snp_txnid),
        .snp_addr            (snp_addr),
        .cfg_valid           (cfg_valid),
        .cfg_wt_mode         (cfg_wt_mode),
        .fabric_txreq_flitv  (fabric_txreq_flitv),
        .fabric_txreq_flit   (fabric_txreq_flit),
        .fabric_txreq_lcrdv  (fabric_txreq_lcrdv),
        .fabric_txdat_flitv  (fabric_txdat_flitv),
        .fabric_txdat_flit   (fabric_txdat_flit),
        .fabric_txdat_lcrdv  (fabric_txdat_lcrdv),
        .fabric_txrsp_flitv  (fabric_txrsp_flitv),
        .fabric_txrsp_flit   (fabric_txrsp_flit),
        .fabric_txrsp_lcrdv  (fabric_txrsp_lcrdv),
        .fabric_rxreq_flitv  (fabric_rxreq_flitv),
        .fabric_rxreq_flit   (fabric_rxreq_flit),
        .fabric_rxreq_lcrdv  (fabric_rxreq_lcrdv),
        .fabric_rxrsp_flitv  (fabric_rxrsp_flitv),
        .fabric_rxrsp_flit   (fabric_rxrsp_flit),
        .fabric_rxrsp_lcrdv  (fabric_rxrsp_lcrdv),
        .fabric_rxdat_flitv  (fabric_rxdat_flitv),
        .fabric_rxdat_flit   (fabric_rxdat_flit),
        .fabric_rxdat_lcrdv  (fabric_rxdat_lcrdv),
        .fabric_rxsnp_flitv  (fabric_rxsnp_flitv),
        .fabric_rxsnp_flit   (fabric_rxsnp_flit),
        .fabric_rxsnp_lcrdv  (fabric_rxsnp_lcrdv)
    );

    // =========================================================================
    // Power control
    // =========================================================================

    assign engine_idle = release_idle & ~(|merge_busy);

    l2_power_ctl #(
        .NUM_SLICES (NUM_SLICES)
    ) u_power_ctl (
        .clk_gpu          (clk_gpu),
        .rst_gpu_n        (gpu_rst_n),
        .clk_fabric       (clk_fabric),
        .fabric_reset_gpu (fabric_reset_gpu),
        .pm_off_req       (pm_off_req),
        .pm_off_ack       (pm_off_ack),
        .test_enable      (test_enable),
        .scan_mode        (scan_mode),
        .ctl_idle         (stage_ctl_idle),
        .ctl_ready        (stage_ctl_ready),
        .drain_done       (drain_done),
        .release_idle     (engine_idle),
        .return_idle      (return_idle),
        .request_idle     (request_idle),
        .slice_clk        (slice_clk),
        .slice_rst_n      (slice_rst_n),
        .iso_enable       (iso_enable),
        .wt_force         (wt_force),
        .drain_start      (drain_start),
        .traffic_stop     (traffic_stop),
        .slices_off       (slices_off)
    );

    // =========================================================================
    // Scan
    // =========================================================================

    // Clock gates pass the clock in shift and in every scan test
    assign test_enable = scan_en | scan_mode;

    // The top's own chains are stitched in layout
    assign scan_out_gpu    = {GPU_CHAINS{1'b0}};
    assign scan_out_fabric = {FABRIC_CHAINS{1'b0}};

endmodule
