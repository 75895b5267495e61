# =============================================================================
# thin_fill.tcl : fill cells only where wells need them
# =============================================================================
# Defines thin_fill, which takes filler and decap cells (CORE_SPACER) out of
# the rows where no cell needs them. Each row is split at its taps. Between
# two taps with no logic cell, all fill goes. Between two taps with logic,
# the fill that joins the logic to one of the taps stays, so that every
# n-well with a transistor in it still reaches a tap, and the fill on the
# other side goes. A stretch is taken out only where it is at least gap_um
# wide, which keeps the gates of the cells on either side well apart.

proc thin_fill {gap_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gap   [expr {round($gap_um * $dbu)}]

    # Standard-cell instances by row, as {xmin xmax kind instance}
    array set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        if {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } elseif {[string match TAPCELL* [$master getName]]} {
            set kind tap
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $kind $inst]
    }

    set spacers 0
    set removed 0
    foreach y [array names rows] {
        set cells [lsort -integer -index 0 $rows($y)]

        # Stretches between taps and row ends
        set stretch {}
        set stretches {}
        foreach cell $cells {
            if {[lindex $cell 2] eq "tap"} {
                lappend stretches $stretch
                set stretch {}
            } else {
                lappend stretch $cell
            }
        }
        lappend stretches $stretch

        foreach stretch $stretches {
            set fill  [lmap cell $stretch { if {[lindex $cell 2] ne "fill"} continue; set cell }]
            set logic [lmap cell $stretch { if {[lindex $cell 2] ne "logic"} continue; set cell }]
            incr spacers [llength $fill]
            if {![llength $fill]} continue

            if {![llength $logic]} {
                set taken $fill
            } else {
                # The longer fill stretch outside the logic goes
                set first [lindex $logic 0 0]
                set last  [lindex $logic end 1]
                set before [lmap cell $fill { if {[lindex $cell 1] > $first} continue; set cell }]
                set after  [lmap cell $fill { if {[lindex $cell 0] < $last} continue; set cell }]
                set taken  $before
                if {[span $after] > [span $before]} {
                    set taken $after
                }
            }
            if {[span $taken] < $gap} continue
            foreach cell $taken { odb::dbInst_destroy [lindex $cell 3] }
            incr removed [llength $taken]
        }
    }
    puts "thin_fill: removed $removed of $spacers fill cells"
    return $removed
}

# Width covered by a list of abutting cells
proc span {cells} {
    if {![llength $cells]} {
        return 0
    }
    return [expr {[lindex $cells end 1] - [lindex $cells 0 0]}]
}
