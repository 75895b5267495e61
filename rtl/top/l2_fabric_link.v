// =============================================================================
// l2_fabric_link.v : CHI link layer with credits and clock crossings
// =============================================================================

module l2_fabric_link #(
    parameter NUM_SLICES = 8
) (
    // Clocks and resets
    input          clk_gpu,
    input          rst_gpu_n,
    input          clk_fabric,
    input          rst_fabric_pin_n,
    input          rst_fabric_n,
    input          rst_fabric_early_n,
    input          gpu_ready_for_link,
    output reg     fabric_reset_gpu,
    input          test_enable,

    // Requests and write data
    input          tx_valid,
    output         tx_ready,
    input  [3:0]   tx_opcode,
    input  [7:0]   tx_txnid,
    input  [39:0]  tx_addr,
    input          tx_poison,
    input  [31:0]  tx_be,
    input  [255:0] tx_data,

    // Snoop responses
    input          snprsp_valid,
    output         snprsp_ready,
    input  [7:0]   snprsp_txnid,
    input  [1:0]   snprsp_resp,

    // Write completions
    output         comp_valid,
    input          comp_ready,
    output [7:0]   comp_txnid,
    output         comp_error,

    // Read data
    output         rdat_valid,
    input          rdat_ready,
    output [7:0]   rdat_txnid,
    output         rdat_error,
    output [255:0] rdat_data,

    // Snoops
    output         snp_valid,
    input          snp_ready,
    output         snp_invalidating,
    output [7:0]   snp_txnid,
    output [39:0]  snp_addr,

    // Configuration writes
    output         cfg_valid,
    output         cfg_wt_mode,

    // Fabric outgoing channels
    output         fabric_txreq_flitv,
    output [51:0]  fabric_txreq_flit,
    input          fabric_txreq_lcrdv,
    output         fabric_txdat_flitv,
    output [296:0] fabric_txdat_flit,
    input          fabric_txdat_lcrdv,
    output         fabric_txrsp_flitv,
    output [13:0]  fabric_txrsp_flit,
    input          fabric_txrsp_lcrdv,

    // Fabric incoming channels
    input          fabric_rxreq_flitv,
    input  [19:0]  fabric_rxreq_flit,
    output         fabric_rxreq_lcrdv,
    input          fabric_rxrsp_flitv,
    input  [13:0]  fabric_rxrsp_flit,
    output         fabric_rxrsp_lcrdv,
    input          fabric_rxdat_flitv,
    input  [265:0] fabric_rxdat_flit,
    output         fabric_rxdat_lcrdv,
    input          fabric_rxsnp_flitv,
    input  [51:0]  fabric_rxsnp_flit,
    output         fabric_rxsnp_lcrdv
);

`include "l2_defs.vh"

    // Entry widths of the crossings
    localparam REQ_WORD_W  = 4 + 8 + ADDR_W - 5;
    localparam DAT_WORD_W  = 1 + TXDAT_W;
    localparam RSP_WORD_W  = 8 + 2;
    localparam COMP_WORD_W = 8 + 1;
    localparam RDAT_WORD_W = 8 + 1 + DATA_W;
    localparam SNP_WORD_W  = 1 + 8 + ADDR_W;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire link_gpu_rst_n;
    wire gpu_ready_fabric;
    reg  link_fabric_rst_n;

    // The fabric halves of the crossings leave reset one cycle after the rest
    // of the domain. Their pointer synchronizers then sample the GPU halves
    // only once those have taken the reset below and cleared their pointers.
    always @(posedge clk_fabric) begin
        link_fabric_rst_n <= rst_fabric_early_n & rst_fabric_n;
    end

    // The GPU halves of the crossings take the reset that the fabric domain
    // took, from the register above, so a pin pulse that no fabric edge
    // samples resets neither half, and a GPU reset alone leaves every queued
    // flit and credit in place. The register falls with the fabric's own
    // synchronized reset, which clears the fabric pointers one edge later,
    // and the GPU side is in reset before that change has crossed.
    l2_reset_sync u_link_gpu_reset (
        .clk       (clk_gpu),
        .rst_pin_n (link_fabric_rst_n),
        .rst_n     (link_gpu_rst_n),
        .early_n   (),
        .settled   ()
    );

    always @(posedge clk_gpu) begin
        fabric_reset_gpu <= ~link_gpu_rst_n;
    end

    // No new incoming credit while the GPU side is in reset
    l2_sync #(
        .RESET_VALUE (1'b0)
    ) u_gpu_ready_sync (
        .clk   (clk_fabric),
        .rst_n (rst_fabric_n),
        .d     (gpu_ready_for_link),
        .q     (gpu_ready_fabric)
    );

    // ========================================================================
    // Outgoing requests and write data
    // ========================================================================

    wire                   tx_write;
    wire                   tx_push;
    wire                   req_fifo_valid;
    wire [REQ_WORD_W-1:0]  req_fifo_word;
    wire                   req_credit;
    wire                   req_send;
    reg                    req_flitv_q;
    reg  [REQ_WORD_W-1:0]  req_flit_q;

    wire                   dat_fifo_valid;
    wire [DAT_WORD_W-1:0]  dat_fifo_word;
    wire                   dat_head_write;
    wire                   dat_credit;
    wire                   dat_consume;
    wire                   dat_send;
    reg  [3:0]             dat_pending;
    reg                    dat_flitv_q;
    reg  [TXDAT_W-1:0]     dat_flit_q;
    wire                   dat_flit_clk;

    assign tx_write = (tx_opcode == REQ_WRITE_NO_SNP_PTL) | (tx_opcode == REQ_WRITE_NO_SNP_FULL);
    assign tx_push  = tx_valid & tx_ready;

    // Every request also takes a data entry, a read's marked as empty, so the
    // data queue is never emptier than the request queue and its ready
    // stands for both.
    l2_async_fifo #(
        .WIDTH  (REQ_WORD_W),
        .ADDR_W (3)
    ) u_req_fifo (
        .test_enable   (test_enable),
        .wr_clk        (clk_gpu),
        .wr_rst_n      (link_gpu_rst_n),
        .wr_valid      (tx_push),
        .wr_ready      (),
        .wr_data       ({tx_opcode, tx_txnid, tx_addr[39:5]}),
        .wr_reads_seen (),
        .rd_clk        (clk_fabric),
        .rd_rst_n      (link_fabric_rst_n),
        .rd_valid      (req_fifo_valid),
        .rd_pop        (req_send),
        .rd_data       (req_fifo_word)
    );

    l2_async_fifo #(
        .WIDTH  (DAT_WORD_W),
        .ADDR_W (3)
    ) u_dat_fifo (
        .test_enable   (test_enable),
        .wr_clk        (clk_gpu),
        .wr_rst_n      (link_gpu_rst_n),
        .wr_valid      (tx_push),
        .wr_ready      (tx_ready),
        .wr_data       ({tx_write, tx_txnid, tx_poison, tx_be, tx_data}),
        .wr_reads_seen (),
        .rd_clk        (clk_fabric),
        .rd_rst_n      (link_fabric_rst_n),
        .rd_valid      (dat_fifo_valid),
        .rd_pop        (dat_consume),
        .rd_data       (dat_fifo_word)
    );

    // Request channel
    assign req_send = req_fifo_valid & req_credit;

    l2_link_credit u_txreq_credit (
        .clk         (clk_fabric),
        .rst_early_n (rst_fabric_early_n),
        .lcrdv       (fabric_txreq_lcrdv),
        .spend       (req_send),
        .available   (req_credit)
    );

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            req_flitv_q <= 1'b0;
        end else begin
            req_flitv_q <= req_send;
        end
    end

    always @(posedge clk_fabric) begin
        if (req_send) begin
            req_flit_q <= req_fifo_word;
        end
    end

    // Data channel. An entry leaves only once its request has gone out in an
    // earlier cycle, so a write's data never overtakes its request.
    assign dat_head_write = dat_fifo_word[DAT_WORD_W-1];
    assign dat_consume    = dat_fifo_valid & (dat_pending != 4'd0) & (~dat_head_write | dat_credit);
    assign dat_send       = dat_consume & dat_head_write;

    l2_link_credit u_txdat_credit (
        .clk         (clk_fabric),
        .rst_early_n (rst_fabric_early_n),
        .lcrdv       (fabric_txdat_lcrdv),
        .spend       (dat_send),
        .available   (dat_credit)
    );

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            dat_pending <= 4'd0;
        end else if (req_send & ~dat_consume) begin
            dat_pending <= dat_pending + 4'd1;
        end else if (~req_send & dat_consume) begin
            dat_pending <= dat_pending - 4'd1;
        end
    end

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            dat_flitv_q <= 1'b0;
        end else begin
            dat_flitv_q <= dat_send;
        end
    end

    // Flit register on a gated clock, which saves a hold multiplexer per bit
    l2_clock_gate u_dat_flit_gate (
        .clk         (clk_fabric),
        .enable      (dat_send),
        .test_enable (test_enable),
        .gated_clk   (dat_flit_clk)
    );

    always @(posedge dat_flit_clk) begin
        dat_flit_q <= dat_fifo_word[TXDAT_W-1:0];
    end

    // Valids are cleared from the raw pin, because the synchronized reset
    // takes two edges to act.
    assign fabric_txreq_flitv = req_flitv_q & rst_fabric_pin_n;
    assign fabric_txreq_flit  = {req_flit_q, 5'd0};
    assign fabric_txdat_flitv = dat_flitv_q & rst_fabric_pin_n;
    assign fabric_txdat_flit  = dat_flit_q;

    // ========================================================================
    // Outgoing snoop responses
    // ========================================================================

    wire                   rsp_fifo_valid;
    wire [RSP_WORD_W-1:0]  rsp_fifo_word;
    wire                   rsp_credit;
    wire                   rsp_send;
    reg                    rsp_flitv_q;
    reg  [RSP_WORD_W-1:0]  rsp_flit_q;

    l2_async_fifo #(
        .WIDTH  (RSP_WORD_W),
        .ADDR_W (2)
    ) u_rsp_fifo (
        .test_enable   (test_enable),
        .wr_clk        (clk_gpu),
        .wr_rst_n      (link_gpu_rst_n),
        .wr_valid      (snprsp_valid & snprsp_ready),
        .wr_ready      (snprsp_ready),
        .wr_data       ({snprsp_txnid, snprsp_resp}),
        .wr_reads_seen (),
        .rd_clk        (clk_fabric),
        .rd_rst_n      (link_fabric_rst_n),
        .rd_valid      (rsp_fifo_valid),
        .rd_pop        (rsp_send),
        .rd_data       (rsp_fifo_word)
    );

    assign rsp_send = rsp_fifo_valid & rsp_credit;

    l2_link_credit u_txrsp_credit (
        .clk         (clk_fabric),
        .rst_early_n (rst_fabric_early_n),
        .lcrdv       (fabric_txrsp_lcrdv),
        .spend       (rsp_send),
        .available   (rsp_credit)
    );

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            rsp_flitv_q <= 1'b0;
        end else begin
            rsp_flitv_q <= rsp_send;
        end
    end

    always @(posedge clk_fabric) begin
        if (rsp_send) begin
            rsp_flit_q <= rsp_fifo_word;
        end
    end

    assign fabric_txrsp_flitv = rsp_flitv_q & rst_fabric_pin_n;
    assign fabric_txrsp_flit  = {SNPRSP, rsp_flit_q};

    // ========================================================================
    // Incoming channels
    // ========================================================================

    // Port registers
    reg                    cfg_received;
    reg                    cfg_keep;
    reg                    cfg_mode;
    reg                    comp_received;
    reg                    comp_keep;
    reg  [7:0]             comp_txnid_in;
    reg                    comp_error_in;
    reg                    rdat_received;
    reg  [7:0]             rdat_txnid_in;
    reg                    rdat_error_in;
    reg  [DATA_W-1:0]      rdat_data_in;
    reg                    snp_received;
    reg                    snp_invalidating_in;
    reg  [7:0]             snp_txnid_in;
    reg  [ADDR_W-1:0]      snp_addr_in;

    wire                   cfg_lcrdv;
    wire                   comp_lcrdv;
    wire                   rdat_lcrdv;
    wire                   snp_lcrdv;

    // Other opcodes on rxreq and rxrsp are dropped, and their credit is
    // granted again at once.
    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            cfg_received  <= 1'b0;
            cfg_keep      <= 1'b0;
            comp_received <= 1'b0;
            comp_keep     <= 1'b0;
            rdat_received <= 1'b0;
            snp_received  <= 1'b0;
        end else begin
            cfg_received  <= fabric_rxreq_flitv;
            cfg_keep      <= fabric_rxreq_flitv & (fabric_rxreq_flit[19:16] == RXREQ_CONFIG);
            comp_received <= fabric_rxrsp_flitv;
            comp_keep     <= fabric_rxrsp_flitv & (fabric_rxrsp_flit[13:10] == RSP_COMP);
            rdat_received <= fabric_rxdat_flitv;
            snp_received  <= fabric_rxsnp_flitv;
        end
    end

    always @(posedge clk_fabric) begin
        cfg_mode            <= fabric_rxreq_flit[0];
        comp_txnid_in       <= fabric_rxrsp_flit[9:2];
        comp_error_in       <= |fabric_rxrsp_flit[1:0];
        rdat_txnid_in       <= fabric_rxdat_flit[265:258];
        rdat_error_in       <= |fabric_rxdat_flit[257:256];
        rdat_data_in        <= fabric_rxdat_flit[255:0];
        snp_invalidating_in <= (fabric_rxsnp_flit[51:48] == SNP_INVALID);
        snp_txnid_in        <= fabric_rxsnp_flit[47:40];
        snp_addr_in         <= fabric_rxsnp_flit[39:0];
    end

    // Configuration writes. cfg_valid has no ready, so a write is held while
    // the GPU domain is in reset and taken at its first edge out of reset.
    l2_link_rx #(
        .WIDTH  (1),
        .ADDR_W (2)
    ) u_rxreq (
        .test_enable    (test_enable),
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (link_fabric_rst_n),
        .flit_received  (cfg_received),
        .word_valid     (cfg_keep),
        .word           (cfg_mode),
        .grant_enable   (gpu_ready_fabric),
        .lcrdv          (cfg_lcrdv),
        .clk_gpu        (clk_gpu),
        .rst_gpu_side_n (link_gpu_rst_n),
        .out_valid      (cfg_valid),
        .out_ready      (rst_gpu_n),
        .out_word       (cfg_wt_mode)
    );

    // Write completions
    l2_link_rx #(
        .WIDTH  (COMP_WORD_W),
        .ADDR_W (4)
    ) u_rxrsp (
        .test_enable    (test_enable),
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (link_fabric_rst_n),
        .flit_received  (comp_received),
        .word_valid     (comp_keep),
        .word           ({comp_txnid_in, comp_error_in}),
        .grant_enable   (gpu_ready_fabric),
        .lcrdv          (comp_lcrdv),
        .clk_gpu        (clk_gpu),
        .rst_gpu_side_n (link_gpu_rst_n),
        .out_valid      (comp_valid),
        .out_ready      (comp_ready),
        .out_word       ({comp_txnid, comp_error})
    );

    // Read data. Fills have no rate target, so four entries are enough.
    l2_link_rx #(
        .WIDTH  (RDAT_WORD_W),
        .ADDR_W (2),
        .DATA_W (DATA_W)
    ) u_rxdat (
        .test_enable    (test_enable),
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (link_fabric_rst_n),
        .flit_received  (rdat_received),
        .word_valid     (rdat_received),
        .word           ({rdat_txnid_in, rdat_error_in, rdat_data_in}),
        .grant_enable   (gpu_ready_fabric),
        .lcrdv          (rdat_lcrdv),
        .clk_gpu        (clk_gpu),
        .rst_gpu_side_n (link_gpu_rst_n),
        .out_valid      (rdat_valid),
        .out_ready      (rdat_ready),
        .out_word       ({rdat_txnid, rdat_error, rdat_data})
    );

    // Snoops
    l2_link_rx #(
        .WIDTH  (SNP_WORD_W),
        .ADDR_W (2)
    ) u_rxsnp (
        .test_enable    (test_enable),
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (link_fabric_rst_n),
        .flit_received  (snp_received),
        .word_valid     (snp_received),
        .word           ({snp_invalidating_in, snp_txnid_in, snp_addr_in}),
        .grant_enable   (gpu_ready_fabric),
        .lcrdv          (snp_lcrdv),
        .clk_gpu        (clk_gpu),
        .rst_gpu_side_n (link_gpu_rst_n),
        .out_valid      (snp_valid),
        .out_ready      (snp_ready),
        .out_word       ({snp_invalidating, snp_txnid, snp_addr})
    );

    assign fabric_rxreq_lcrdv = cfg_lcrdv & rst_fabric_pin_n;
    assign fabric_rxrsp_lcrdv = comp_lcrdv & rst_fabric_pin_n;
    assign fabric_rxdat_lcrdv = rdat_lcrdv & rst_fabric_pin_n;
    assign fabric_rxsnp_lcrdv = snp_lcrdv & rst_fabric_pin_n;

endmodule
