# =============================================================================
# siargao_l2.scan_shift.sdc : top constraints during scan shift
# =============================================================================

set gpu_period    10000
set fabric_period 10000
source constraints/clocks/gpu.sdc
source constraints/clocks/fabric.sdc

# Test controls
# Shift holds the scan enable and the test mode at 1: every flop takes its
# scan input, the slice clock gates pass the clock and isolation stays off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports/top_environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ports/client.sdc
source constraints/ports/fabric.sdc
source constraints/ports/scan.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
