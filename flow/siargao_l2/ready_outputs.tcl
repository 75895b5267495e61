# =============================================================================
# ready_outputs.tcl : one buffer above the pin for each output that
#                     ECO_DIRECT_OUTPUTS names, on the routed top
# =============================================================================
# Sourced by the top's routed repair stage (eco.tcl) after its repair rounds
# and before fill. The request-ready outputs leave their port logic in the
# band at the spine's south edge and climb over the south row on M7. Repair
# gave them chains of buffers that stand within a few microns of each other
# and gain nothing: on the top of run 025i, client3_req_ready ran through
# seven buffers in 8 um after its gate (110 ps), and client1_req_ready
# through three, the first of them 64 um away from the gate. Here each chain
# goes, and one strong buffer takes the net where the climb leaves the
# south row, straight above the pin, with a second one beside the gate
# where the gate stands more than ECO_DIRECT_OUTPUT_APART um from it. The
# port net is then kept from repair.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Edge of the south slice row
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_edge [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER) && [[$inst getBBox] yMin] < $die_middle} {
        set south_edge [expr {max($south_edge, [[$inst getBBox] yMax])}]
    }
}

set ready_ports [get_ports -filter "direction == output" $::env(ECO_DIRECT_OUTPUTS)]
if {[llength $ready_ports] == 0} {
    error "ready_outputs: no output matches $::env(ECO_DIRECT_OUTPUTS)"
}

global_route -start_incremental

set removed 0
foreach port $ready_ports {
    # Buffers between the port and its gate, each the only load of its input
    set chain {}
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    while {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            break
        }
        set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {[llength [get_pins -of_objects $input_net -filter "direction == input"]] != 1} {
            break
        }
        lappend chain $cell
        set driver [get_pins -of_objects $input_net -filter "direction == output"]
    }
    # remove_buffers with no argument would take every buffer of the design
    if {[llength $chain]} {
        remove_buffers $chain
        incr removed [llength $chain]
    }

    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
    if {!$found || $y > $die_middle} {
        error "ready_outputs: [get_full_name $port] has no pin under the south row"
    }
    set buffer_x [expr {double($x) / $dbu}]
    set buffer_y [expr {double($south_edge) / $dbu + 1.0}]
    insert_buffer -buffer_cell $::env(DIRECT_OUTPUT_BUFFER) -net [get_nets -of_objects $port] \
        -buffer_name ready_buffer -location [list $buffer_x $buffer_y]

    # A gate that stands apart from the pin gets a second buffer beside it,
    # which drives the wire along the band to the first
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set gate_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    set gate [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == output"]]]]
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {double($gate_x) / $dbu}]
    set gate_y [expr {double($gate_y) / $dbu}]
    set apart [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]
    if {$apart > $::env(ECO_DIRECT_OUTPUT_APART)} {
        insert_buffer -buffer_cell $::env(DIRECT_OUTPUT_BUFFER) -net $gate_net \
            -buffer_name ready_buffer -location [list $gate_x $gate_y]
    }
    puts [format "ready_outputs: %s took %d buffers off, gate %.1f um from the pin's buffer" \
        [get_full_name $port] [llength $chain] $apart]
}
set_dont_touch [get_nets -of_objects $ready_ports]

detailed_placement
check_placement
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_ready_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set calls 1
while {[route_violations $drc_report] > 0 && $calls < 3} {
    detailed_route -output_drc $drc_report -verbose 1
    incr calls
}
puts "ready_outputs: [llength $ready_ports] outputs, $removed buffers removed, [route_violations $drc_report] router violations after $calls calls"
