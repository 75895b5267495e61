# =============================================================================
# post_cts.tcl : constraints again on the built tree, then repair
# =============================================================================
# The port budgets follow the mean clock arrival at the registers, which
# exists only once the tree is built, so the mode's SDC is read again here.
# The flow unsets SDC_FILE by this step; LEVEL_SDC carries the path.

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
