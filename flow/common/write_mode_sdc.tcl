# =============================================================================
# write_mode_sdc.tcl : one mode's constraints as applied to a routed block
# =============================================================================
# Run once a mode, each in a session of its own. The mode's SDC is read as
# the timing views read it, on the built tree and the routed parasitics, so
# that the port budgets stand at the clock arrivals of the views.

source $::env(SCRIPTS_DIR)/util.tcl

# Slow corner libraries
source_env_var_if_exists PLATFORM_TCL
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(OBJECTS_DIR)/views_slow.spef

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
