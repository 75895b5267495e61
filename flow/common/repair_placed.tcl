# =============================================================================
# repair_placed.tcl : setup repair once the cells are legal
# =============================================================================
# Runs at the end of detailed placement, so that the placed database already
# carries it. Hold waits for the clock tree.

set_dont_use $::env(DONT_USE_CELLS)

# Outputs wired straight over a block
# Each output that DIRECT_OUTPUTS names keeps its logic beside its register,
# and one buffer there drives the wire. Repair can place no repeater over a
# hardened block, and the chains it built led those wires round the block
# row. The nets are kept from later repair, which sizes their drivers
# instead.
if {[info exists ::env(DIRECT_OUTPUTS)] && $::env(DIRECT_OUTPUTS) ne ""} {
  set direct_ports [get_ports -filter "direction == output" $::env(DIRECT_OUTPUTS)]
  set repeaters {}
  foreach port $direct_ports {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    while {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      lappend repeaters $cell
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  if {[llength $repeaters]} {
    remove_buffers $repeaters
  }

  # One strong buffer beside each driver drives the wire over the blocks
  set port_buffers 0
  foreach port $direct_ports {
    insert_buffer -buffer_cell $::env(DIRECT_OUTPUT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name port_buffer
    incr port_buffers
  }
  set_dont_touch [get_nets -of_objects $direct_ports]
  puts "Direct outputs: [llength $direct_ports] ports, [llength $repeaters] repeaters removed, $port_buffers port buffers"
}

# Buffer trees of the ports that case analysis hides from repair
if {[info exists ::env(PORT_TREE_PORTS)]} {
  source $::env(PORT_TREES_TCL)
}

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
