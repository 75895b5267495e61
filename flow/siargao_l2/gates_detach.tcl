# =============================================================================
# gates_detach.tcl : slice clock gates off the tree before it is built
# =============================================================================
# A slice clocks its registers about 220 ps after its clock pin. Balanced
# with the top's registers, each slice clock gate would put the slice's
# registers that much behind the top's, and every path out of a slice would
# lose it. The gates' clock pins leave the net here and get an early branch
# of their own once the tree is built (cts.tcl); ::slice_gate_pins keeps
# each as {instance pin net}.

set ::slice_gate_pins {}
set block [ord::get_db_block]

# Gates whose gated clock reaches a slice's clock pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock: slice clock net [$net getName] has [llength $driver] drivers"
        }
        set gate [get_cells -of_objects $driver]
        set clock [get_pins -of_objects $gate -filter "direction == input && is_clock"]
        if {[llength $clock] != 1} {
            error "clock: [get_full_name $gate] drives a slice clock but has no single clock pin"
        }
        set gate_inst [$block findInst [get_full_name $gate]]
        set clock_iterm [$gate_inst findITerm [get_property $clock name]]
        lappend ::slice_gate_pins [list [$gate_inst getName] [[$clock_iterm getMTerm] getName] [[$clock_iterm getNet] getName]]
        $clock_iterm disconnect
    }
}

if {[llength $::slice_gate_pins] != 8} {
    error "clock: found [llength $::slice_gate_pins] slice clock gates, expected 8"
}
puts "clock: [llength $::slice_gate_pins] slice clock gates wait for the register tree"
