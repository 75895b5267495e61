# =============================================================================
# check_routed.tcl : routed layout against router DRC and slack
# =============================================================================
# tclsh scripts/check_routed.tcl LEVEL LOG_DIR [PENDING]
# Exits 1 on a router DRC violation, an antenna violation or negative final
# slack that the pending list does not name, and on any figure it cannot read.

package require json

lassign $argv level log_dir pending
if {$pending eq ""} {
    set pending signoff/pending
}
set failures 0

proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}

proc figures {path} {
    if {![file readable $path]} {
        puts "MISS cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}

proc figure {table key path} {
    if {![dict exists $table $key]} {
        puts "MISS $path has no $key"
        exit 1
    }
    set value [dict get $table $key]
    if {![string is double -strict $value]} {
        puts "MISS $path gives $key as '$value'"
        exit 1
    }
    return $value
}

# Open rows
set open_checks {}
if {![file readable $pending]} {
    puts "MISS cannot read $pending"
    exit 1
}
set channel [open $pending]
foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    set parts [split $key :]
    if {[llength $parts] >= 2 && [lindex $parts 0] eq $level} {
        lappend open_checks [lindex $parts 1]
    }
}
close $channel

# Router
set route_json $log_dir/5_2_route.json
set route [figures $route_json]
set drc      [figure $route detailedroute__route__drc_errors $route_json]
set antennas [figure $route detailedroute__antenna__violating__nets $route_json]
puts [format "router DRC violations %d, antenna nets %d" [expr {int($drc)}] [expr {int($antennas)}]]
if {$drc > 0 && "drc" ni $open_checks} {
    miss "$level: $drc router DRC violations not listed as $level:drc"
}
if {$antennas > 0 && "antenna" ni $open_checks} {
    miss "$level: $antennas nets with antenna violations not listed as $level:antenna"
}

# Router after the timing repair
# The repair stage routes its changed nets again and writes what the router
# still finds into a report, which is empty when clean.
set eco_report [file dirname $log_dir]/reports/5_4_eco_drc.rpt
if {[file exists $eco_report] && [file size $eco_report] > 0 && "drc" ni $open_checks} {
    miss "$level: the repair stage's route left violations in $eco_report"
}

# Final timing
set report_json $log_dir/6_report.json
set report [figures $report_json]
set setup [figure $report finish__timing__setup__ws $report_json]
set hold  [figure $report finish__timing__hold__ws $report_json]
puts [format "final setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
if {($setup < 0 || $hold < 0) && "slack" ni $open_checks} {
    miss "$level: negative slack (setup $setup ps, hold $hold ps) not listed as $level:slack"
}

if {$failures} {
    puts "ROUTED CHECK FAIL $level: $failures misses"
    exit 1
}
puts "ROUTED CHECK PASS $level"
