# =============================================================================
# check_routed.tcl : routed layout against router DRC and slack
# =============================================================================
# tclsh scripts/check_routed.tcl LEVEL LOG_DIR [PENDING]
# Exits 1 on a router DRC violation, an antenna violation, or negative final
# setup or hold slack whose sign-off item the pending list does not name, and
# on any figure it cannot read. Negative setup slack at the flow's own
# extraction also passes as a listed miss where the pending list has a row
# LEVEL_flow_setup, for a level whose sign-off timing passes: a sign-off
# row would stand for a failure that sign-off does not find.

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

# Open rows: the check and the item pattern of each of this level's keys
set open_checks {}
set open_items {}
if {![file readable $pending]} {
    puts "MISS cannot read $pending"
    exit 1
}
set channel [open $pending]
set own_rows {}
foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    lappend own_rows $key
    set parts [split $key :]
    if {[llength $parts] >= 2 && [lindex $parts 0] eq $level} {
        lappend open_checks [lindex $parts 1]
        if {[llength $parts] >= 3} {
            lappend open_items [lindex $parts 1] [join [lrange $parts 2 end] :]
        }
    }
}
close $channel

# Whether a row of the check names the item. Only * is a wildcard in a key,
# so the other glob characters of Tcl are escaped first. A row without an
# item names none.
proc listed {check item} {
    global open_items
    foreach {row_check pattern} $open_items {
        set pattern [string map {\\ \\\\ \[ \\\[ \] \\\] ? \\?} $pattern]
        if {$row_check eq $check && [string match $pattern $item]} {
            return 1
        }
    }
    return 0
}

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
# still finds into a report, which is empty when clean. Where the stage then
# buffers the request-ready outputs, that route is its last, and the router
# checks the whole layout again there, so its report counts.
set reports_dir [file dirname $log_dir]/reports
set eco_report $reports_dir/5_4_eco_drc.rpt
if {[file exists $reports_dir/5_4_eco_ready_drc.rpt]} {
    set eco_report $reports_dir/5_4_eco_ready_drc.rpt
}
if {[file exists $eco_report] && [file size $eco_report] > 0 && "drc" ni $open_checks} {
    miss "$level: the repair stage's route left violations in $eco_report"
}

# Final timing
set report_json $log_dir/6_report.json
set report [figures $report_json]
set setup [figure $report finish__timing__setup__ws $report_json]
set hold  [figure $report finish__timing__hold__ws $report_json]
puts [format "final setup slack %.1f ps, hold slack %.1f ps" $setup $hold]

# The flow times func with setup at the slow corner and hold at the fast
# one, so its worst slacks stand for these sign-off items.
set setup_item setup/func/SS
set hold_item  hold/func/FF
if {$setup < 0 && ![listed slack $setup_item]} {
    if {"${level}_flow_setup" in $own_rows} {
        puts "LISTED $level: setup slack $setup ps at the flow's extraction, pending as ${level}_flow_setup"
    } else {
        miss "$level: setup slack $setup ps not listed as $level:slack:$setup_item or ${level}_flow_setup"
    }
}
if {$hold < 0 && ![listed slack $hold_item]} {
    miss "$level: hold slack $hold ps not listed as $level:slack:$hold_item"
}

if {$failures} {
    puts "ROUTED CHECK FAIL $level: $failures misses"
    exit 1
}
puts "ROUTED CHECK PASS $level"
