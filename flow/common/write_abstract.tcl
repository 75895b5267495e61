# =============================================================================
# write_abstract.tcl : block abstract for the level above
# =============================================================================
# Every routing layer is blocked over the block, because the top routes over
# the slices on M7 alone.

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
