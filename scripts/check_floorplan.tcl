# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================
# openroad -exit scripts/check_floorplan.tcl, from the repository root, with
# LEVEL (l2_slice or siargao_l2) and DEF (a placed layout) in the environment,
# and PENDING (signoff/pending unless given).
# Exits 1 on any miss and when the layout or the pending list cannot be read.
# A utilization outside the band is a miss unless the pending list has a row
# LEVEL_utilization, and is then printed as a listed miss.

set level $::env(LEVEL)
set failures 0

proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}

# Targets
# Utilization is the specification's (cells, taps and macros over the core).
# The top has no utilization target of its own.
set targets {
    l2_slice {
        utilization {61.0 65.0}
        top_layer   M6
        pin_sides   {{* south}}
        keep_out    {}
    }
    siargao_l2 {
        utilization {}
        top_layer   M7
        pin_sides   {{client* south} {clk_gpu south} {rst_gpu_n south}
                     {fabric_* east} {pm_* east} {clk_fabric east} {rst_fabric_n east}
                     {scan_* west}}
        keep_out    {40.0 40.0}
    }
}
if {![dict exists $targets $level]} {
    puts "MISS unknown level $level"
    exit 1
}
set target [dict get $targets $level]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lef [glob -nocomplain build/*/l2_slice.lef] {
    if {$level ne "l2_slice"} {
        read_lef $lef
    }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set top_layer [dict get $target top_layer]
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    miss "MAX_ROUTING_LAYER is not $top_layer"
}
foreach scan_hook {POST_FLOORPLAN_TCL POST_GLOBAL_PLACE_TCL SCAN_CHAINS} {
    if {![dict exists $settings $scan_hook]} {
        miss "$scan_hook is not set, so the layout gets no scan chains"
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
set band [dict get $target utilization]
if {[llength $band] && ($utilization < [lindex $band 0] || $utilization > [lindex $band 1])} {
    set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
    if {[catch {open $pending} channel]} {
        miss "cannot read $pending"
        set rows {}
    } else {
        set rows [lmap line [split [read $channel] \n] {lindex [regexp -inline {^\S+} $line] 0}]
        close $channel
    }
    set text [format "utilization %.1f%% outside %s to %s%%" $utilization {*}$band]
    if {"${level}_utilization" in $rows} {
        puts "LISTED $text, pending as ${level}_utilization"
    } else {
        miss $text
    }
}

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

# The specification caps SLVT at 32% of the standard cells
source [file join [file dirname [info script]] vt_mix.tcl]
lassign [threshold_mix $block] cells slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "slvt %.1f%% of %d cells" $share $cells]
if {$share > 32.0} {
    miss [format "SLVT is %.1f%% of the cells, over 32%%" $share]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        return inside
    }
    return unplaced
}

set layer_limit [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach rule [dict get $target pin_sides] {
        if {[string match [lindex $rule 0] $name]} {
            set wanted [lindex $rule 1]
            break
        }
    }
    set side [pin_side $bterm]
    if {$wanted eq ""} {
        miss "port $name has no side in the plan"
    } elseif {$side ne $wanted} {
        miss "port $name is $side, not $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $layer_limit} {
                miss "port $name is above $top_layer"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Every SRAM has its pins on its west edge in R0, so its orientation tells
# which way they face. Pins face the middle of the block, and no macro is
# turned by 90 degrees, which would lay its M4 supply bars along the M5 straps.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {![$inst isFixed]} {
        miss "macro $name is not fixed"
    }
    if {$orient ni {R0 MX MY R180}} {
        miss "macro $name is turned ($orient)"
        continue
    }
    if {![string match fake* [$master getName]]} {
        continue
    }
    set faces [expr {$orient in {R0 MX} ? "west" : "east"}]
    if {[$box xMax] <= $middle && $faces ne "east"} {
        miss "macro $name in the west half faces west"
    }
    if {[$box xMin] >= $middle && $faces ne "west"} {
        miss "macro $name in the east half faces east"
    }
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

set keep_out [dict get $target keep_out]
if {[llength $keep_out]} {
    set corner_x [expr {[$die xMax] - round([lindex $keep_out 0] * $dbu)}]
    set corner_y [expr {[$die yMax] - round([lindex $keep_out 1] * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
            miss "instance [$inst getName] lies in the keep-out"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
                miss "port [$bterm getName] lies in the keep-out"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Each flop is a scan flop on an enable that a port drives, and each chain
# runs from its scan input port to its scan output port.
proc driver_through_buffers {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [expr {$inversions % 2 ? "" : $master}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set flops 0
set links 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        miss "flop [$inst getName] is a $master without scan"
    }
    if {![string match SDF* $master]} {
        continue
    }
    incr flops
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL"} {
        miss "scan flop [$inst getName] has an open scan input"
    } else {
        incr links
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
        miss "scan flop [$inst getName] has an open scan enable"
    }
}
foreach entry [dict get $settings SCAN_CHAINS] {
    lassign [split $entry :] clock scan_in scan_out
    for {set index 0} {[set bterm [$block findBTerm "$scan_out\[$index\]"]] ne "NULL"} {incr index} {
        if {![string match SDF* [driver_through_buffers [$bterm getNet]]]} {
            miss "$scan_out\[$index\] is not driven by a scan flop"
        }
    }
}
puts "scan flops $flops, stitched $links"
if {$flops == 0} {
    miss "no scan flops"
}

if {$failures} {
    puts "FAIL $level: $failures misses"
    exit 1
}
puts "PASS $level"
exit 0
