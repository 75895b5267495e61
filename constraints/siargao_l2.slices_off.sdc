# =============================================================================
# siargao_l2.slices_off.sdc : top constraints with the slices powered down
# =============================================================================

set gpu_period    740.7
set fabric_period 1000
source constraints/clocks/gpu.sdc
source constraints/clocks/fabric.sdc

# Test controls
# Both rest at 0 while the slices are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Slices off
# Power control holds every slice clock gate shut and every clamp on while
# VDD_GFX is down, so no path from a slice output is live and the slice
# clocks stand still. The AND clamps rest at 0 and the idle OR clamps at 1.
set_case_analysis 0 [get_pins u_power_ctl.g_slice*.u_clock_gate.u_cell/ENA]
set_case_analysis 0 [get_pins u_iso.g_slice*.u_clamp.u_cell/B]
set_case_analysis 1 [get_pins u_iso.g_slice*.u_idle_clamp.u_cell/B]

source constraints/ports/top_environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ports/client.sdc
source constraints/ports/fabric.sdc
source constraints/ports/scan.sdc
source constraints/ports/scan_functional.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
