# =============================================================================
# thin_fill.tcl : fill cells only beside the cells that need them
# =============================================================================
# Defines thin_fill, which takes filler and decap cells (CORE_SPACER) out of
# the inner part of every run of them in a row, keeping keep_um of fill next
# to each logic cell, tap or row end. A removed stretch is left only where it
# is at least gap_um wide, so that no gate of a kept cell meets another gate
# closer than the kit's gate pitch allows, and every kept fill cell abuts a
# logic cell or a tap, so that no well or implant piece stands alone.
#
# Used on the top, whose spine rows are about a sixth full and whose east
# column holds no logic: there fill made up 84% of the instances and more
# than a third of the database, which every later tool reads.

proc thin_fill {keep_um gap_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set keep  [expr {round($keep_um * $dbu)}]
    set gap   [expr {round($gap_um * $dbu)}]

    # Standard-cell instances by row, as {xmin xmax spacer instance}
    array set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        set box [$inst getBBox]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] \
            [expr {[$master getType] eq "CORE_SPACER"}] $inst]
    }

    set spacers 0
    set removed 0
    foreach y [array names rows] {
        set cells [lsort -integer -index 0 $rows($y)]
        set count [llength $cells]
        set at 0
        while {$at < $count} {
            if {![lindex $cells $at 2]} { incr at; continue }
            # A run of abutting spacers
            set first $at
            while {$at + 1 < $count && [lindex $cells [expr {$at + 1}] 2] &&
                   [lindex $cells [expr {$at + 1}] 0] == [lindex $cells $at 1]} {
                incr at
            }
            set last $at
            incr at
            incr spacers [expr {$last - $first + 1}]
            set low  [expr {[lindex $cells $first 0] + $keep}]
            set high [expr {[lindex $cells $last 1] - $keep}]
            set inner {}
            for {set i $first} {$i <= $last} {incr i} {
                set cell [lindex $cells $i]
                if {[lindex $cell 0] >= $low && [lindex $cell 1] <= $high} { lappend inner $cell }
            }
            if {![llength $inner]} continue
            if {[lindex $inner end 1] - [lindex $inner 0 0] < $gap} continue
            foreach cell $inner { odb::dbInst_destroy [lindex $cell 3] }
            incr removed [llength $inner]
        }
    }
    puts "thin_fill: removed $removed of $spacers fill cells"
    return $removed
}
