# =============================================================================
# cts.tcl : SRAM clocks on a branch of their own, then repair
# =============================================================================
# The SRAM inputs need 50 ps of hold (55 ps with the typical-only derate), so
# the macros are clocked ahead of the registers that feed them and their hold
# is met by skew rather than by buffer chains. One buffer behind the register
# tree's root buffer drives a tree of the macro clock pins alone, balanced
# among them. It is shallower than the register tree, so every macro leads
# the registers by 20 to 35 ps at the slow corner. The register tree sees one
# more load at its root and keeps its balance, and the tag-to-bank read path
# keeps its whole cycle, since both of its ends move together.

set block [ord::get_db_block]
set step  [expr {2 * [$block getDefUnits]}]

# Mean slow-corner clock arrival at the registers that feed a macro's inputs
proc feeding_arrival {name} {
    set data {}
    foreach pin [get_pins "$name/*"] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
            lappend data $pin
        }
    }
    set sum 0.0
    set registers 0
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $start arrival_max_rise]}]
        incr registers
    }
    return [expr {$sum / max($registers, 1)}]
}

# -----------------------------------------------------------------------------
# Macro branch
# -----------------------------------------------------------------------------

# Root of the branch beside the register tree's root buffer
set port_net [$block findNet [lindex $::macro_clock_pins 0 2]]
set first ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set first [$iterm getInst]
    }
}
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(MACRO_CLOCK_BUFFERS) 0]] macro_clock_root]
[$root findITerm A] connect [[$first findITerm Y] getNet]
[$root findITerm Y] connect $macro_net
lassign [$first getLocation] x y
$root setLocation [expr {$x + $step}] $y
$root setPlacementStatus PLACED

foreach entry $::macro_clock_pins {
    lassign $entry name pin net
    [[$block findInst $name] findITerm $pin] connect $macro_net
}
global_connect
detailed_placement

# Tree of the macro pins alone
clock_tree_synthesis -clk_nets macro_clock -buf_list $::env(MACRO_CLOCK_BUFFERS)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_touch [get_cells macro_clock_root]

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

set file [open $::env(REPORTS_DIR)/4_clock_macros.rpt w]
puts $file "Slow-corner clock arrival (ps) at each macro and at the registers feeding it"
puts $file [format "%-52s %9s %9s %6s" pin feeding macro lead]
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    set feeding [feeding_arrival $name]
    set arrival [get_property [get_pins "$name/$pin"] arrival_max_rise]
    puts $file [format "%-52s %9.1f %9.1f %6.1f" $name/$pin $feeding $arrival [expr {$feeding - $arrival}]]
}
close $file
report_clock_skew -digits 1
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common post_cts.tcl]
