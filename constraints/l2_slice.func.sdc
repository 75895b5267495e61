# =============================================================================
# l2_slice.func.sdc : slice constraints in functional mode
# =============================================================================

set gpu_period 740.7
source constraints/clocks/gpu.sdc

# Test controls
# Both rest at 0 whenever the slice runs its function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports/slice.sdc
source constraints/derates.sdc
