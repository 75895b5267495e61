// =============================================================================
// slice_forces.vh : slice outputs forced unknown and released
// =============================================================================
// The argument is a slice instance path ending in a space, since the
// netlists name the slices with escaped identifiers.

`define FORCE_SLICE_OUTPUTS(slice) \
    force slice .req_ready    = 1'bx; \
    force slice .rsp_valid    = 1'bx; \
    force slice .rsp_client   = 'x; \
    force slice .rsp_id       = 'x; \
    force slice .rsp_rdata    = 'x; \
    force slice .rsp_error    = 1'bx; \
    force slice .mem_valid    = 1'bx; \
    force slice .mem_type     = 'x; \
    force slice .mem_addr     = 'x; \
    force slice .mem_wdata    = 'x; \
    force slice .mem_wmask    = 'x; \
    force slice .mem_poison   = 1'bx; \
    force slice .mem_clients  = 'x; \
    force slice .mem_tag      = 'x; \
    force slice .fill_ready   = 1'bx; \
    force slice .ctl_ready    = 1'bx; \
    force slice .ctl_idle     = 1'bx; \
    force slice .ctl_inv_done = 1'bx; \
    force slice .scan_out     = 'x;

`define RELEASE_SLICE_OUTPUTS(slice) \
    release slice .req_ready; \
    release slice .rsp_valid; \
    release slice .rsp_client; \
    release slice .rsp_id; \
    release slice .rsp_rdata; \
    release slice .rsp_error; \
    release slice .mem_valid; \
    release slice .mem_type; \
    release slice .mem_addr; \
    release slice .mem_wdata; \
    release slice .mem_wmask; \
    release slice .mem_poison; \
    release slice .mem_clients; \
    release slice .mem_tag; \
    release slice .fill_ready; \
    release slice .ctl_ready; \
    release slice .ctl_idle; \
    release slice .ctl_inv_done; \
    release slice .scan_out;

task force_slice_outputs;
    begin
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[0].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[1].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[2].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[3].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[4].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[5].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[6].u_slice )
        `FORCE_SLICE_OUTPUTS(dut.\g_slice[7].u_slice )
    end
endtask

task release_slice_outputs;
    begin
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[0].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[1].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[2].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[3].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[4].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[5].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[6].u_slice )
        `RELEASE_SLICE_OUTPUTS(dut.\g_slice[7].u_slice )
    end
endtask
