# =============================================================================
# l2_slice.scan_shift.sdc : slice constraints during scan shift
# =============================================================================

set gpu_period 10000
source constraints/clocks/gpu.sdc

# Test controls
# Shift holds the scan enable and the test mode at 1, so every clock gate
# passes the clock and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports/slice.sdc
source constraints/derates.sdc
