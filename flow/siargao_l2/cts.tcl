# =============================================================================
# cts.tcl : early branch for the slice clock gates, then repair
# =============================================================================
# The eight slice clock gates stand in the spine, one beside each slice. A
# buffer beside the register tree's root drives a tree of the gates' clock
# pins alone. It is far shallower than the register tree, so each slice's
# registers, about 220 ps behind its pin, come near the top's registers.

set block [ord::get_db_block]
set step  [expr {2 * [$block getDefUnits]}]

# -----------------------------------------------------------------------------
# Gate branch
# -----------------------------------------------------------------------------

# Root of the branch beside the register tree's root buffer
set port_net [$block findNet [lindex $::slice_gate_pins 0 2]]
set first ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set first [$iterm getInst]
    }
}
if {$first eq ""} {
    error "clock: no tree buffer on [$port_net getName]"
}
set gate_net [odb::dbNet_create $block slice_gate_clock]
$gate_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(GATE_CLOCK_BUFFERS) 0]] slice_gate_clock_root]
[$root findITerm A] connect [[$first findITerm Y] getNet]
[$root findITerm Y] connect $gate_net
lassign [$first getLocation] x y
$root setLocation [expr {$x + $step}] $y
$root setPlacementStatus PLACED

foreach entry $::slice_gate_pins {
    lassign $entry name pin net
    [[$block findInst $name] findITerm $pin] connect $gate_net
}
global_connect
detailed_placement

# Tree of the gate pins alone
clock_tree_synthesis -clk_nets slice_gate_clock -buf_list $::env(GATE_CLOCK_BUFFERS)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_touch [get_cells slice_gate_clock_root]

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

set file [open $::env(REPORTS_DIR)/4_clock_slices.rpt w]
puts $file "Slow-corner clock arrival (ps) at each slice clock gate and slice clock pin"
foreach entry $::slice_gate_pins {
    lassign $entry name pin
    set gate_pin [get_pins "$name/$pin"]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slice_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    puts $file [format "%-48s %8.1f %-40s %8.1f" $name/$pin [get_property $gate_pin arrival_max_rise] \
        [get_full_name $slice_pin] [get_property $slice_pin arrival_max_rise]]
}
close $file
report_clock_skew -digits 1
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common post_cts.tcl]
