# =============================================================================
# eco.tcl : timing repair on the routed top
# =============================================================================
# Runs on the routed and filled database and writes its successor, which
# the final stage takes in its place. The top is timed on extracted wires
# with the slice's views, and only the nets that the repair touches are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extracted wires
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair
# Hold first: the client port registers sit behind their stages' clock
# gates, later than the mean arrival that the port budgets count from, and
# the routed tree left their inputs short of hold.
remove_fillers
global_route -start_incremental
source $::env(REPAIR_SETTINGS)
# Slew and load on the routed wires first: detours round the slices left
# drivers with up to 80 fF and inputs at up to 830 ps against 320 (993 pins
# over the limit at this extraction in run 021b), which no sizing step
# mends, and which are also sign-off's slew failures.
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# Setup by sizing alone: a buffering step on the routed top once added
# 13,867 buffers for TNS, and the router could not close the 10,816 nets
# it had to wire again.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering
# Hold again, where the sizing for setup took some back (run 018c: -2.5 ps)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

# Routing of the touched nets
# A further call goes on from the wires that the last one left, so the
# route is called again while violations remain, three times at most.
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set calls 1
while {[route_violations $drc_report] > 0 && $calls < 3} {
    detailed_route -output_drc $drc_report -verbose 1
    incr calls
}
puts "eco: [route_violations $drc_report] router violations after $calls calls"

# Further rounds on the routed top
# The buffers that the repair above put on long nets were sized on
# estimated wires, and the router took several of those nets along thin
# layers (run 024b: a 200 um net from a slice's request stage to its far
# stage at 36 ohm/um, the lower layers' resistance; 3.2 ns/mm on the path
# against 0.33 at best). Where the tool settings
# name a routed repair (ROUTED_REPAIR_TCL), it times the extracted wires,
# routes late long nets again on faster layers, repairs, routes the touched
# nets and keeps only the rounds that gain.
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
    source $::env(ROUTED_REPAIR_TCL)
}

# Outputs that ECO_DIRECT_OUTPUTS names lose the buffer chains that repair
# gave them, and take one buffer above the pin (ready_outputs.tcl)
if {[info exists ::env(ECO_DIRECT_OUTPUTS)] && $::env(ECO_DIRECT_OUTPUTS) ne ""} {
    source [file join [file dirname [info script]] ready_outputs.tcl]
}

# Fillers back, then only where wells need them (thin_fill.tcl), supplies joined
filler_placement $::env(FILL_CELLS)
source $::env(FILL_THIN_TCL)
thin_fill $::env(FILL_GAP_UM)
global_connect
check_placement

# Timing after the repair
set spef $::env(RESULTS_DIR)/5_4_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
