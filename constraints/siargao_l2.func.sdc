# =============================================================================
# siargao_l2.func.sdc : top constraints in functional mode
# =============================================================================

set gpu_period    740.7
set fabric_period 1000
source constraints/clocks/gpu.sdc
source constraints/clocks/fabric.sdc

# Test controls
# Both rest at 0 whenever the cache runs its function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports/top_environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ports/client.sdc
source constraints/ports/fabric.sdc
source constraints/ports/scan.sdc
source constraints/ports/scan_functional.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
