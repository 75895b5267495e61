# =============================================================================
# report_clocks.tcl : clock insertion delay and skew at the register pins
# =============================================================================
# Run through the flow's run target on a database with its tree built.
# CLOCK_DB names the stage's database. Arrivals are the slow corner's, rising
# edge, on the flow's wire estimates, or on extracted wires when CLOCK_SPEF
# is given.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream [format "%-12s %-9s %7s %8s %8s %8s %8s %8s" clock sinks count min mean max skew p95-p5]
foreach clock [all_clocks] {
    set name [get_property $clock name]

    # Register and macro clock pins of this clock
    foreach kind {registers macros} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set macro [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
            if {($kind eq "macros") != [$macro isBlock]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                error "clock: no arrival at [get_full_name $pin]"
            }
            lappend arrivals $arrival
        }
        set count [llength $arrivals]
        if {$count == 0} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        set low  [lindex $arrivals [expr {int(0.05 * ($count - 1))}]]
        set high [lindex $arrivals [expr {int(0.95 * ($count - 1))}]]
        puts $stream [format "%-12s %-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $kind $count \
            [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [expr {$high - $low}]]
    }
}
close $stream
puts [exec cat $::env(CLOCK_REPORT)]
