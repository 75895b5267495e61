// =============================================================================
// l2_iso.v : isolation clamps on every slice output
// =============================================================================

module l2_iso (
    iso_enable,
    raw_req_ready,
    raw_rsp_valid,
    raw_rsp_client,
    raw_rsp_id,
    raw_rsp_rdata,
    raw_rsp_error,
    raw_mem_valid,
    raw_mem_type,
    raw_mem_addr,
    raw_mem_wdata,
    raw_mem_wmask,
    raw_mem_poison,
    raw_mem_clients,
    raw_mem_tag,
    raw_fill_ready,
    raw_ctl_ready,
    raw_ctl_idle,
    raw_ctl_inv_done,
    raw_ctl_client_hold,
    raw_ctl_load_hold,
    raw_scan_out,
    req_ready,
    rsp_valid,
    rsp_client,
    rsp_id,
    rsp_rdata,
    rsp_error,
    mem_valid,
    mem_type,
    mem_addr,
    mem_wdata,
    mem_wmask,
    mem_poison,
    mem_clients,
    mem_tag,
    fill_ready,
    ctl_ready,
    ctl_idle,
    ctl_inv_done,
    ctl_client_hold,
    ctl_load_hold,
    scan_out
);

    parameter NUM_SLICES = 8;

    `include "l2_defs.vh"

    input  [NUM_SLICES-1:0]              iso_enable;

    // Slice outputs
    input  [NUM_SLICES-1:0]              raw_req_ready;
    input  [NUM_SLICES-1:0]              raw_rsp_valid;
    input  [NUM_SLICES*CLIENT_W-1:0]     raw_rsp_client;
    input  [NUM_SLICES*ID_W-1:0]         raw_rsp_id;
    input  [NUM_SLICES*DATA_W-1:0]       raw_rsp_rdata;
    input  [NUM_SLICES-1:0]              raw_rsp_error;
    input  [NUM_SLICES-1:0]              raw_mem_valid;
    input  [NUM_SLICES*2-1:0]            raw_mem_type;
    input  [NUM_SLICES*SADDR_W-1:0]      raw_mem_addr;
    input  [NUM_SLICES*DATA_W-1:0]       raw_mem_wdata;
    input  [NUM_SLICES*MASK_W-1:0]       raw_mem_wmask;
    input  [NUM_SLICES-1:0]              raw_mem_poison;
    input  [NUM_SLICES*NUM_CLIENTS-1:0]  raw_mem_clients;
    input  [NUM_SLICES*WTAG_W-1:0]       raw_mem_tag;
    input  [NUM_SLICES-1:0]              raw_fill_ready;
    input  [NUM_SLICES-1:0]              raw_ctl_ready;
    input  [NUM_SLICES-1:0]              raw_ctl_idle;
    input  [NUM_SLICES-1:0]              raw_ctl_inv_done;
    input  [NUM_SLICES*NUM_CLIENTS-1:0]  raw_ctl_client_hold;
    input  [NUM_SLICES-1:0]              raw_ctl_load_hold;
    input  [NUM_SLICES*SLICE_CHAINS-1:0] raw_scan_out;

    // Clamped copies
    output [NUM_SLICES-1:0]              req_ready;
    output [NUM_SLICES-1:0]              rsp_valid;
    output [NUM_SLICES*CLIENT_W-1:0]     rsp_client;
    output [NUM_SLICES*ID_W-1:0]         rsp_id;
    output [NUM_SLICES*DATA_W-1:0]       rsp_rdata;
    output [NUM_SLICES-1:0]              rsp_error;
    output [NUM_SLICES-1:0]              mem_valid;
    output [NUM_SLICES*2-1:0]            mem_type;
    output [NUM_SLICES*SADDR_W-1:0]      mem_addr;
    output [NUM_SLICES*DATA_W-1:0]       mem_wdata;
    output [NUM_SLICES*MASK_W-1:0]       mem_wmask;
    output [NUM_SLICES-1:0]              mem_poison;
    output [NUM_SLICES*NUM_CLIENTS-1:0]  mem_clients;
    output [NUM_SLICES*WTAG_W-1:0]       mem_tag;
    output [NUM_SLICES-1:0]              fill_ready;
    output [NUM_SLICES-1:0]              ctl_ready;
    output [NUM_SLICES-1:0]              ctl_idle;
    output [NUM_SLICES-1:0]              ctl_inv_done;
    output [NUM_SLICES*NUM_CLIENTS-1:0]  ctl_client_hold;
    output [NUM_SLICES-1:0]              ctl_load_hold;
    output [NUM_SLICES*SLICE_CHAINS-1:0] scan_out;

    // Every output but ctl_idle rests at 0. The request holds rest free,
    // because no request reaches a slice while it is off.
    localparam AND_W = 1 + 1 + CLIENT_W + ID_W + DATA_W + 1
                     + 1 + 2 + SADDR_W + DATA_W + MASK_W + 1 + NUM_CLIENTS + WTAG_W
                     + 1 + 1 + 1 + NUM_CLIENTS + 1 + SLICE_CHAINS;

    genvar s;
    genvar b;

    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_slice
            wire             isolate_n;
            wire [AND_W-1:0] and_in;
            wire [AND_W-1:0] and_out;

            assign isolate_n = ~iso_enable[s];

            assign and_in = {raw_req_ready[s],
                             raw_rsp_valid[s],
                             raw_rsp_client[CLIENT_W*s +: CLIENT_W],
                             raw_rsp_id[ID_W*s +: ID_W],
                             raw_rsp_rdata[DATA_W*s +: DATA_W],
                             raw_rsp_error[s],
                             raw_mem_valid[s],
                             raw_mem_type[2*s +: 2],
                             raw_mem_addr[SADDR_W*s +: SADDR_W],
                             raw_mem_wdata[DATA_W*s +: DATA_W],
                             raw_mem_wmask[MASK_W*s +: MASK_W],
                             raw_mem_poison[s],
                             raw_mem_clients[NUM_CLIENTS*s +: NUM_CLIENTS],
                             raw_mem_tag[WTAG_W*s +: WTAG_W],
                             raw_fill_ready[s],
                             raw_ctl_ready[s],
                             raw_ctl_inv_done[s],
                             raw_ctl_client_hold[NUM_CLIENTS*s +: NUM_CLIENTS],
                             raw_ctl_load_hold[s],
                             raw_scan_out[SLICE_CHAINS*s +: SLICE_CHAINS]};

            for (b = 0; b < AND_W; b = b + 1) begin : g_and
                l2_clamp_and u_clamp (
                    .data_in   (and_in[b]),
                    .isolate_n (isolate_n),
                    .data_out  (and_out[b])
                );
            end

            assign {req_ready[s],
                    rsp_valid[s],
                    rsp_client[CLIENT_W*s +: CLIENT_W],
                    rsp_id[ID_W*s +: ID_W],
                    rsp_rdata[DATA_W*s +: DATA_W],
                    rsp_error[s],
                    mem_valid[s],
                    mem_type[2*s +: 2],
                    mem_addr[SADDR_W*s +: SADDR_W],
                    mem_wdata[DATA_W*s +: DATA_W],
                    mem_wmask[MASK_W*s +: MASK_W],
                    mem_poison[s],
                    mem_clients[NUM_CLIENTS*s +: NUM_CLIENTS],
                    mem_tag[WTAG_W*s +: WTAG_W],
                    fill_ready[s],
                    ctl_ready[s],
                    ctl_inv_done[s],
                    ctl_client_hold[NUM_CLIENTS*s +: NUM_CLIENTS],
                    ctl_load_hold[s],
                    scan_out[SLICE_CHAINS*s +: SLICE_CHAINS]} = and_out;

            l2_clamp_or u_idle_clamp (
                .data_in  (raw_ctl_idle[s]),
                .isolate  (iso_enable[s]),
                .data_out (ctl_idle[s])
            );
        end
    endgenerate

endmodule
