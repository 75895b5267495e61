# =============================================================================
# barred_cells.tcl : barred cells before the floorplan's sizing
# =============================================================================
# The floorplan step resizes cells before any step has barred the small xp
# cells, which crowd the pins of a row, and the flops without a scan twin.

set_dont_use $::env(DONT_USE_CELLS)
