# =============================================================================
# synth.tcl : gatesyn script for one level of Siargao-L2
# =============================================================================
# Run from the repository root:
#   gatesyn tools/synth.tcl LEVEL OUTPUT_DIR THREADS [BLOCK_LIBERTY ..]
# BLOCK_LIBERTY names the views of hardened blocks that LEVEL instantiates.

lassign $argv level output threads
set block_libs [lrange $argv 3 end]
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, RVT first so that it sets the units
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros last; they have a typical view only
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
foreach lib $block_libs {
    read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells barred
# The small xp cells crowd the pins of a row. DFFHQx4 has no scan twin, so
# every register maps to DFFHQN, which the layout swaps for SDFH. Scan flops,
# latches and asynchronous flops are never chosen; clock gates come only from
# the RTL, since clock gating is not asked for.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [concat \
    [glob rtl/lib/*.v] \
    [glob rtl/mem/*.v] \
    [glob rtl/slice/*.v] \
    [glob -nocomplain rtl/top/*.v] \
    [glob -nocomplain rtl/$level.v]]

# The slice is hardened apart and stays an instance at the top
if {$level eq "siargao_l2"} {
    read_rtl -top $level -include rtl -blackbox l2_slice -language 1364-2005 $sources
} else {
    read_rtl -top $level -include rtl -language 1364-2005 $sources
}

# Registers pair by name with the RTL
# Sign-off compares register by register, so none may be joined or dropped
# for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Kit cells of the RTL
# Clock gates and isolation clamps are instantiated by hand and must reach
# the layout as written.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}
puts "Kept kit cells: [llength $kit_cells]"

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers once the
# tree is built. A zero latency has synthesis count them the same way,
# instead of from the clock port ahead of an estimated tree.
set_clock_latency 0 [all_clocks]

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------

file mkdir $output
synthesize -stages $output/stages

write_netlist $output/synth.v

# Slice instances without parameters
# The slice is hardened in its own run at its default NUM_SLICES, which is
# also the top's default, and the layout tools read no parameters on an
# instance, so the top's netlist names the slice as the macro alone.
if {$level eq "siargao_l2"} {
    set file [open $output/synth.v]
    set netlist [read $file]
    close $file
    set count [regsub -all {l2_slice #\(\.NUM_SLICES\([^()]*\)\)} $netlist {l2_slice} netlist]
    set file [open $output/synth.v w]
    puts -nonewline $file $netlist
    close $file
    puts "Slice instances written without parameters: $count"
}

report_results                > $output/results.txt
report_cell_usage             > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20  > $output/paths.txt
write_register_record $output/registers.tsv

# Threshold mix
# The specification caps SLVT at 32% of the cells.
set total 0
set slvt  0
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $ref]} {
        incr slvt
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $output/vt_share.txt w]
puts $summary [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $summary
puts [format "Kit cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
