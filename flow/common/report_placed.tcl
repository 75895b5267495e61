# =============================================================================
# report_placed.tcl : placed timing, utilization and threshold mix
# =============================================================================
# Run through the flow's run target, which sets the stage variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing at the slow corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK" || $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "utilization_pct %.1f core_area_um2 %.0f" [expr {100.0 * $used / $core_area}] $core_area]
puts [format "cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Nets across the middle
# Signal nets whose pins lie on both sides of the vertical line through the
# middle of the block's macros, which sizes the top's spine.
set macro_lx {}
set macro_ux {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_lx [$box xMin]
    lappend macro_ux [$box xMax]
}
if {[llength $macro_lx]} {
    set middle [expr {([tcl::mathfunc::min {*}$macro_lx] + [tcl::mathfunc::max {*}$macro_ux]) / 2}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set x [[[$iterm getInst] getBBox] xMin]
            }
            if {$x < $middle} { set west 1 } else { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMin] < $middle} { set west 1 } else { set east 1 }
        }
        if {$west && $east} {
            incr crossing
        }
    }
    puts [format "nets_across_middle %d at x %.1f" $crossing [expr {double($middle) / $dbu}]]
}
