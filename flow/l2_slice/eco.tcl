# =============================================================================
# eco.tcl : timing repair on the routed slice
# =============================================================================
# Runs on the routed and filled database and writes its successor, which
# the final stage takes in its place. The slice is timed on extracted wires,
# as sign-off times it, and only the nets that the repair touches are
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

# Repair
# The margins cover the difference between this extraction and sign-off's.
remove_fillers
global_route -start_incremental
source $::env(REPAIR_SETTINGS)
if {$::env(ECO_SLEW_MARGIN) ne ""} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Late port registers
# A few registers behind the request ports can stay short of the margin,
# since their logic leaves no gate to size. Each one whose outputs have
# time to spare gets its clock one buffer later. Sign-off holds a register
# on a port path within 37 ps of the mean clock arrival at the registers
# (5% of the period), so a buffer is put in only where the register's
# clock then stays ECO_PORT_SKEW_PS after that mean at most, as this
# extraction times it: the slower of the ECO_CLOCK_DELAY_CELLS where it
# fits, else the faster one. A second round, timed after the first, takes
# registers whose outputs came to have time to spare once the first round
# moved their neighbours; no register gets more than the one buffer.
set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set latest [expr {$mean_arrival + $::env(ECO_PORT_SKEW_PS)}]
lassign $::env(ECO_CLOCK_DELAY_CELLS) slow_delay_cell fast_delay_cell
puts [format "eco: mean clock arrival %.1f ps, delayed port registers at %.1f ps at most" $mean_arrival $latest]
set delayed 0
foreach round {1 2} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
        if {![get_property [get_property $path_end startpoint] is_port]} {
            continue
        }
        set cell   [get_cells -of_objects [get_property $path_end endpoint]]
        set clock  [get_pins -of_objects $cell -filter "is_register_clock"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $clock] != 1 || [get_property $output slack_max] < 45.0} {
            continue
        }
        if {[string match eco_clock_delay* [get_full_name [get_nets -of_objects $clock]]]} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $slow_delay_cell -load_pins $clock \
            -buffer_name eco_clock_delay -net_name eco_clock_delay]
        set arrival [get_property $clock arrival_max_rise]
        set used    $slow_delay_cell
        if {$arrival > $latest} {
            replace_cell $buffer $fast_delay_cell
            set used $fast_delay_cell
        }
        puts [format "eco: %s clocked later by %s (%.1f ps with %s)" [get_full_name $cell] $used \
            $arrival $slow_delay_cell]
        incr delayed
    }
}
puts "eco: $delayed port registers clocked one buffer later"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

# Routing of the touched nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fillers back, supplies joined
filler_placement $::env(FILL_CELLS)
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
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
