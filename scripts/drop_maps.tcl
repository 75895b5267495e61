# =============================================================================
# drop_maps.tcl : worst static drop, drop maps and summed drop per rail
# =============================================================================
# tclsh scripts/drop_maps.tcl OUTPUT SLICE_RUN TOP_RUN, from the repository
# root, where each run is a sign-off output folder with its power and ir
# sections. The supply is the slow corner's 0.63 V, and each worst figure
# read from the voltage files, and each share of that supply, must agree
# with the run's report. Exits 1 when a file, a rail or a line cannot be read.

package require json

lassign $argv output slice_run top_run
if {$top_run eq ""} {
    puts stderr "usage: tclsh scripts/drop_maps.tcl OUTPUT SLICE_RUN TOP_RUN"
    exit 2
}
set supply 0.63

proc fail {text} {
    puts "DROP MAPS FAIL: $text"
    exit 1
}

# Rails of each level: the level's own net, and the rail it belongs to
set levels [list \
    l2_slice   [list run $slice_run nets {VDD VDD_GFX VSS VSS}                  pixel 1.0] \
    siargao_l2 [list run $top_run   nets {VDD_GFX VDD_GFX VDD_SOC VDD_SOC VSS VSS} pixel 2.5]]

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Blue through green and yellow to red over the level's budget; magenta above
proc colour {share} {
    if {$share > 1.0} {
        return [binary format c3 {255 0 255}]
    }
    set stops {{0.0 30 60 200} {0.33 40 180 80} {0.66 240 220 40} {1.0 220 30 30}}
    for {set i 1} {$i < [llength $stops]} {incr i} {
        lassign [lindex $stops [expr {$i - 1}]] from r0 g0 b0
        lassign [lindex $stops $i] to r1 g1 b1
        if {$share <= $to} {
            set t [expr {($share - $from) / ($to - $from)}]
            return [binary format c3 [list [expr {round($r0 + $t * ($r1 - $r0))}] \
                [expr {round($g0 + $t * ($g1 - $g0))}] [expr {round($b0 + $t * ($b1 - $b0))}]]]
        }
    }
}

proc png_chunk {type data} {
    return [binary format Ia4a*I [string length $data] $type $data [zlib crc32 $type$data]]
}

# rows: list of scanlines, each a list of RGB byte strings
proc write_png {file width rows} {
    set raw ""
    foreach row $rows {
        append raw \x00 [join $row ""]
    }
    set header [binary format IIccccc $width [llength $rows] 8 2 0 0 0]
    set stream [open $file wb]
    puts -nonewline $stream "\x89PNG\r\n\x1a\n"
    puts -nonewline $stream [png_chunk IHDR $header]
    puts -nonewline $stream [png_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $stream [png_chunk IEND ""]
    close $stream
}

# -----------------------------------------------------------------------------
# Rails
# -----------------------------------------------------------------------------

file mkdir $output
set results {}
set power {}

dict for {level setting} $levels {
    set run [dict get $setting run]
    set limits signoff/$level.limits.toml
    if {![file readable $limits] || ![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read [set stream [open $limits]]] -> budget]} {
        fail "no ir_drop_pct in $limits"
    }
    close $stream
    if {![file readable $run/report.json]} {
        fail "$run/report.json is missing"
    }
    set stream [open $run/report.json]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} {
        fail "$run/report.json has no ir section"
    }
    set items [dict get $report checks ir items]

    # Workload, corner and window of the power
    if {![dict exists $report checks power items]} {
        fail "$run/report.json has no power section"
    }
    set total [lsearch -inline -index 1 [dict get $report checks power items] total]
    if {![dict exists $total text] || ![regexp {^(\S+) mW on the run (\S+), mode (\S+), corner (\S+)$} [dict get $total text] \
            -> milliwatts workload mode corner]} {
        fail "$level: the power section has no total item that reads as expected"
    }
    set window "activity of the whole run"
    foreach note [dict get $report checks power notes] {
        if {[regexp {^activity is counted from (\S+) to (\S+) ns of the run's (\S+)$} $note -> start end length]} {
            set window "activity from $start to $end ns of the run's $length ns"
        }
    }
    dict set power $level "$milliwatts mW on the run $workload, mode $mode, corner $corner, $window"

    foreach {net rail} [dict get $setting nets] {
        # Worst point as the run's report gives it
        set item [lsearch -inline -index 1 $items drop/$net]
        set reported ""
        foreach {key value} $item {
            if {$key eq "text"} {
                set reported $value
            }
        }
        if {![regexp {^([0-9.eE+-]+) % .*, ([0-9.eE+-]+) mV at (\S+) \(([0-9.eE+-]+), ([0-9.eE+-]+)\)} $reported \
                -> report_share report_mv report_inst report_x report_y]} {
            fail "$level $net: the report's drop/$net item reads '$reported'"
        }

        # Every pin of the voltage file
        set file $run/ir/$net.voltage.csv
        if {![file readable $file]} {
            fail "$file is missing"
        }
        set stream [open $file]
        set header [split [string map {" ," , ", " ,} [gets $stream]] ,]
        foreach column {Instance {X location} {Y location} Voltage} {
            set index($column) [lsearch -exact $header $column]
            if {$index($column) < 0} {
                fail "$file has no column '$column'"
            }
        }
        set ground [expr {$net eq "VSS"}]
        set nominal [expr {$ground ? 0.0 : $supply}]
        set points {}
        set worst -1.0
        set lines 0
        while {[gets $stream line] >= 0} {
            incr lines
            set fields [split $line ,]
            if {[llength $fields] != [llength $header]} {
                fail "$file line [expr {$lines + 1}] has [llength $fields] fields: $line"
            }
            set x [string trim [lindex $fields $index(X\ location)]]
            set y [string trim [lindex $fields $index(Y\ location)]]
            set volts [string trim [lindex $fields $index(Voltage)]]
            if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
                fail "$file line [expr {$lines + 1}] is not read: $line"
            }
            set drop [expr {abs($volts - $nominal)}]
            lappend points $x $y $drop
            set inst [string map {\\ {}} [string trim [lindex $fields $index(Instance)]]]
            if {$inst ne "" && $drop > $worst} {
                set worst $drop
                set place [list $inst $x $y]
            }
        }
        close $stream
        if {$worst < 0} {
            fail "$file has no pin of an instance"
        }
        set worst_mv [expr {1000.0 * $worst}]
        if {abs($worst_mv - $report_mv) > 0.05 * $report_mv + 0.01} {
            fail [format "%s %s: %.3f mV in the voltage file against %s mV in the report" $level $net $worst_mv $report_mv]
        }
        set share [expr {100.0 * $worst / $supply}]
        if {abs($share - $report_share) > 0.05 * $report_share + 0.001} {
            fail [format "%s %s: %.4f%% of %.2f V against %s%% in the report, which used another supply" \
                $level $net $share $supply $report_share]
        }
        dict set results $level $net [list rail $rail share $share mv $worst_mv place $place budget $budget lines $lines]

        # Map: the worst pin in each pixel, over the level's budget
        set pixel [dict get $setting pixel]
        set width 0
        set height 0
        foreach {x y drop} $points {
            set column [expr {int($x / $pixel)}]
            set row    [expr {int($y / $pixel)}]
            if {![info exists cell($column,$row)] || $drop > $cell($column,$row)} {
                set cell($column,$row) $drop
            }
            set width  [expr {max($width, $column + 1)}]
            set height [expr {max($height, $row + 1)}]
        }
        set limit_volts [expr {$budget / 100.0 * $supply}]
        set empty [binary format c3 {40 40 40}]
        set rows {}
        for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
            set line {}
            for {set column 0} {$column < $width} {incr column} {
                if {[info exists cell($column,$row)]} {
                    lappend line [colour [expr {$cell($column,$row) / $limit_volts}]]
                } else {
                    lappend line $empty
                }
            }
            lappend rows $line
        }
        array unset cell

        # Scale beneath: zero at the left, the budget at the right edge
        for {set band 0} {$band < 8} {incr band} {
            set line {}
            for {set column 0} {$column < $width} {incr column} {
                lappend line [expr {$band < 2 ? $empty : [colour [expr {double($column) / ($width - 1)}]]}]
            }
            lappend rows $line
        }
        write_png $output/${level}_$net.png $width $rows
        puts [format "%-10s %-7s worst %6.2f mV (%5.2f%%) at %s (%.3f, %.3f) um, %d pins, map %s" \
            $level $net $worst_mv $share {*}$place $lines ${level}_$net.png]
    }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Each level's drop is measured with the other level's supply ideal, so the
# drops add. The worst points of the two levels need not coincide, so the
# sum bounds the rail's drop from above.
set stream [open $output/drop.rst w]
puts $stream "Static drop of each rail, from the sign-off runs in $slice_run and $top_run"
puts $stream ""
puts $stream [format "%-8s  %-8s  %8s  %8s  %-44s  %s" Level Net "Drop mV" "Drop %" "Worst pin" "At (um)"]
dict for {level nets} $results {
    dict for {net result} $nets {
        lassign [dict get $result place] inst x y
        puts $stream [format "%-8s  %-8s  %8.2f  %8.2f  %-44s  %.3f, %.3f" \
            [dict get {l2_slice slice siargao_l2 top} $level] $net [dict get $result mv] [dict get $result share] $inst $x $y]
    }
}
puts $stream ""
puts $stream "Power of each level, from its run's power section:"
puts $stream ""
dict for {level text} $power {
    puts $stream "- [dict get {l2_slice slice siargao_l2 top} $level]: $text"
}
puts $stream ""
puts $stream [format "The sum of both levels at that power, and that sum at 1.25 times, against the\nspecification's 3%%, as shares of the %.2f V supply." $supply]
puts $stream ""
puts $stream [format "%-8s  %8s  %8s  %8s  %12s  %6s  %s" Rail "Slice %" "Top %" "Sum %" "Sum x1.25 %" Limit Result]
set missed 0
foreach rail {VDD_GFX VDD_SOC VSS} {
    set parts {}
    foreach level {l2_slice siargao_l2} {
        set part 0.0
        dict for {net result} [dict get $results $level] {
            if {[dict get $result rail] eq $rail} {
                set part [dict get $result share]
            }
        }
        lappend parts $part
    }
    lassign $parts slice_part top_part
    set sum [expr {$slice_part + $top_part}]
    set scaled [expr {1.25 * $sum}]
    set verdict [expr {$scaled <= 3.0 ? "met" : "missed"}]
    if {$scaled > 3.0} {
        incr missed
    }
    puts $stream [format "%-8s  %8.2f  %8.2f  %8.2f  %12.2f  %5.1f%%  %s" $rail $slice_part $top_part $sum $scaled 3.0 $verdict]
}
close $stream

puts [read [set stream [open $output/drop.rst]]]
close $stream
puts "DROP MAPS DONE: $missed of 3 rails over 3% at 1.25 times the workload's power"
