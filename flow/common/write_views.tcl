# =============================================================================
# write_views.tcl : one corner's timing view of a routed block
# =============================================================================
# Run once a corner, each in a session of its own: with several corners
# loaded, every view takes the slow corner's clock-to-output and hides hold
# misses from the level above. VIEW_CORNER is slow, typical or fast.

source $::env(SCRIPTS_DIR)/util.tcl

# Libraries of the corner
set corner  $::env(VIEW_CORNER)
set library [dict get {slow WC typical TC fast BC} $corner]
source_env_var_if_exists PLATFORM_TCL
foreach file $::env(${library}_NLDM_LIB_FILES) {
    read_liberty $file
}

# A hardened block is named by its slow view, and read at the view's corner
foreach file $::env(ADDITIONAL_LIBS) {
    set own [string map [list _slow.lib _$corner.lib] $file]
    read_liberty [expr {[file exists $own] ? $own : $file}]
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Routed parasitics, ahead of the constraints, whose port budgets read the
# clock arrivals
set spef $::env(OBJECTS_DIR)/views_$corner.spef
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Constraints without driving cells
# write_timing_model would count a port's driving cell into every arc of the
# view, and the level above drives these pins with its own cells.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
