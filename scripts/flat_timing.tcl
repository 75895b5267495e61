# =============================================================================
# flat_timing.tcl : top and slices timed flat in one mode
# =============================================================================
# Run from the repository root through the place-and-route tool, one mode
# and one corner a session, with FLAT_MODE (func, slices_off, scan_shift),
# FLAT_CORNER (slow, fast), FLAT_TOP and FLAT_SLICE (sign-off output
# folders) and FLAT_SECTION (the report) in the environment. The session
# exits 1 when an input is missing or unread. Negative slack is written as
# FAIL in the report, which the make target judges across all sessions.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set top     $::env(FLAT_TOP)
set slice   $::env(FLAT_SLICE)
set section $::env(FLAT_SECTION)

if {$mode ni {func slices_off scan_shift}} {
    error "flat timing: unknown mode $mode"
}
if {$corner ni {slow fast}} {
    error "flat timing: unknown corner $corner"
}

proc input {path} {
    if {![file readable $path]} {
        error "flat timing: $path is missing"
    }
    return $path
}

# Development only
# FLAT_DEVELOPMENT_NETLIST times a top netlist without its parasitics, such
# as the placed one, before the top has a sign-off output. Its figures say
# nothing of sign-off, and the report's title and verdict lines say so.
set development ""
if {[info exists ::env(FLAT_DEVELOPMENT_NETLIST)] && $::env(FLAT_DEVELOPMENT_NETLIST) ne ""} {
    set development [input $::env(FLAT_DEVELOPMENT_NETLIST)]
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# The kit's slow (WC) and fast (BC) NLDM lists, every threshold voltage.
# The SRAM views are typical only and serve both corners.
set process   [dict get {slow SS fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach view [list AO_${vt}_${process}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib \
                       SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty [input $libraries/asap7sc7p5t_$view]
    }
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    read_liberty [input $libraries/$macro.lib]
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

if {$development eq ""} {
    read_verilog [input $top/layout/final.v]
} else {
    read_verilog $development
}
read_verilog [input $slice/layout/final.v]
link_design siargao_l2

# Every leaf cell must be timed. Taps of a placed development netlist have
# no timing view and are let pass.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        set master [get_property $cell ref_name]
        if {$development eq "" || ![string match TAPCELL* $master]} {
            dict incr unknown $master
        }
    }
}
if {[dict size $unknown]} {
    error "flat timing: cells without a timing view: $unknown"
}

set slices [get_cells g_slice*.u_slice]
if {[llength $slices] != 8} {
    error "flat timing: [llength $slices] slice instances, expected 8"
}

if {$development eq ""} {
    read_spef [input $top/parasitics/$process.spef]
}
foreach instance [lsort [lmap cell $slices { get_full_name $cell }]] {
    read_spef -path $instance [input $slice/parasitics/$process.spef]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets in the constraints follow the built clock tree
set ::clock_tree_built 1
read_sdc [input constraints/siargao_l2.$mode.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics coverage
# -----------------------------------------------------------------------------

# A driver with loads and no parasitics means a netlist and SPEF that do not
# belong together. Unloaded drivers, such as spare adder outputs, carry none.
# The search stops at the tenth such driver.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {$development ne "" && ![string match g_slice* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
        if {[llength $bare] == 10} {
            break
        }
    }
}
if {[llength $bare]} {
    error "flat timing: loaded drivers without parasitics: [join $bare {, }]"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Slack in ns, as the sign-off reports give it
set scale [expr {[sta::unit_scale time] * 1e9}]
proc ns {value} {
    global scale
    return [format %.4f [expr {$value * $scale}]]
}

set setup_wns [ns [worst_slack -max]]
set setup_tns [ns [total_negative_slack -max]]
set hold_wns  [ns [worst_slack -min]]
set hold_tns  [ns [total_negative_slack -min]]

# Each level's own sign-off figure, where its report exists. The slices
# have no slices_off mode.
proc signoff_figure {folder side} {
    global mode process
    set report $folder/report.json
    if {![file readable $report]} {
        return "none"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp "\"${side}_slack_${mode}_${process}_ns\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        return "none"
    }
    return [format %.4f $value]
}

# Slack beyond a second means that no path was timed
if {abs($setup_wns) > 1e9 || abs($hold_wns) > 1e9} {
    error "flat timing: no constrained path in $mode"
}
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
set label   "$mode $corner"
if {$development ne ""} {
    set label "$label (development: [file tail $development], no top parasitics)"
}

set channel [open $section.part w]
puts $channel [string repeat = 78]
puts $channel "Flat timing, $label"
puts $channel [string repeat = 78]
puts $channel ""
puts $channel [format "%-6s %12s %14s %16s %16s" side "flat WNS" "flat TNS" "top sign-off" "slice sign-off"]
puts $channel [format "%-6s %12s %14s %16s %16s" setup $setup_wns $setup_tns [signoff_figure $top setup] [signoff_figure $slice setup]]
puts $channel [format "%-6s %12s %14s %16s %16s" hold $hold_wns $hold_tns [signoff_figure $top hold] [signoff_figure $slice hold]]
puts $channel ""

# -----------------------------------------------------------------------------
# Paths across a slice boundary
# -----------------------------------------------------------------------------

set boundary [get_pins -of_objects $slices]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
                  -unique_paths_to_endpoint -sort_by_slack]
    puts $channel "Worst [dict get {max setup min hold} $side] paths across a slice boundary (ns)"
    foreach end [lrange $ends 0 9] {
        puts $channel [format "  %10s  %s -> %s" [format %.4f [expr {[$end slack] * 1e9}]] \
                           [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $ends] == 0} {
        puts $channel "  none"
    }
    puts $channel ""
}
close $channel

with_output_to_variable worst_paths {
    report_checks -path_delay max -through $boundary -format full_clock -digits 1
    report_checks -path_delay min -through $boundary -format full_clock -digits 1
}
set channel [open $section.part a]
puts $channel "Worst setup and hold path across a slice boundary (ps)"
puts $channel $worst_paths
puts $channel "flat timing $label: $verdict"
close $channel

file rename -force $section.part $section
puts "flat timing $label: setup $setup_wns ns (TNS $setup_tns), hold $hold_wns ns (TNS $hold_tns): $verdict"
