# =============================================================================
# check_slvt.tcl : SLVT share of the top and of the whole design
# =============================================================================
# openroad -exit scripts/check_slvt.tcl, from the repository root, with
# SLICE_DEF and TOP_DEF (the final layouts) and SLICE_LEF (the slice's
# abstract) in the environment. The whole
# design counts the slice once for every instance of it in the top. Exits 1
# above the specification's 32% and when a layout cannot be read.

source [file join [file dirname [info script]] vt_mix.tcl]

set limit 32.0
foreach variable {SLICE_DEF TOP_DEF SLICE_LEF FLOW_HOME} {
    if {![info exists ::env($variable)] || ($variable ne "FLOW_HOME" && ![file readable $::env($variable)])} {
        puts "MISS $variable is not set or not readable"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

read_def $::env(SLICE_DEF)
set slice [ord::get_db_block]
if {[$slice getName] ne "l2_slice"} {
    puts "MISS $::env(SLICE_DEF) holds [$slice getName], not l2_slice"
    exit 1
}
lassign [threshold_mix $slice] slice_cells slice_slvt
odb::dbChip_destroy [[ord::get_db] getChip]

# The top's DEF names the slice as a block, so its abstract stands in
read_lef $::env(SLICE_LEF)
read_def $::env(TOP_DEF)
set top [ord::get_db_block]
if {[$top getName] ne "siargao_l2"} {
    puts "MISS $::env(TOP_DEF) holds [$top getName], not siargao_l2"
    exit 1
}
lassign [threshold_mix $top] top_cells top_slvt
set copies 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "l2_slice"} {
        incr copies
    }
}

# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

set failures 0
foreach {name cells slvt} [list \
    "slice"                $slice_cells $slice_slvt \
    "top"                  $top_cells   $top_slvt \
    "whole, $copies slices" [expr {$top_cells + $copies * $slice_cells}] [expr {$top_slvt + $copies * $slice_slvt}]] {
    if {$cells == 0} {
        puts "MISS $name: no standard cell counted"
        incr failures
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "slvt %-16s %7d of %7d cells, %5.1f%%" $name $slvt $cells $share]
    if {$share > $limit} {
        puts [format "MISS %s: SLVT is %.1f%% of the cells, over %.0f%%" $name $share $limit]
        incr failures
    }
}
if {$copies == 0} {
    puts "MISS the top holds no l2_slice"
    incr failures
}

if {$failures > 0} {
    puts "SLVT CHECK FAIL"
    exit 1
}
puts "SLVT CHECK PASS"
