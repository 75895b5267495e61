# =============================================================================
# clamp_checks.tcl : isolation clamp checks listed from the top netlist
# =============================================================================
# Usage: tclsh clamp_checks.tcl NETLIST INCLUDE
#
# Writes the task check_clamps, which holds every clamp output of u_iso at
# its rest value: 0 for an AND clamp, 1 for an OR clamp.

lassign $argv netlist include
if {$netlist eq "" || $include eq ""} {
    puts stderr "usage: tclsh clamp_checks.tcl NETLIST INCLUDE"
    exit 2
}

set channel [open $netlist]
set text [read $channel]
close $channel

set pattern {(AND2|OR2)x[0-9]+_ASAP7_75t_[A-Z]+\s+\\(u_iso\.\S+\.u_cell)\s}
set clamps [regexp -all -inline -- $pattern $text]
if {[llength $clamps] == 0} {
    puts stderr "clamp checks: no clamp of u_iso in $netlist"
    exit 1
}

set channel [open $include w]
puts $channel "// Clamps of [file tail $netlist]"
puts $channel "task automatic check_clamps;"
puts $channel "    clamps_checked = 0;"
foreach {match kind name} $clamps {
    set rest [expr {$kind eq "AND2" ? "1'b0" : "1'b1"}]
    puts $channel "    check_clamp(\"$name\", dut.\\$name .Y, $rest);"
}
puts $channel "endtask"
close $channel

puts "clamp checks: [expr {[llength $clamps] / 3}] clamps"
