# =============================================================================
# repair_placed.tcl : setup repair once the cells are legal
# =============================================================================
# Runs at the end of detailed placement, so that the placed database already
# carries it. Hold waits for the clock tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
