# =============================================================================
# check_upf.tcl : power intent held to the top's netlist and layout
# =============================================================================
# Run by the layout tool from the repository root, with UPF and either
# LAYOUT (the top's final DEF) or NETLIST (a Verilog netlist of the top) in
# the environment, and SLICE_LEF for the slice's abstract. Exits 1 on any
# miss, and when an input is missing or the UPF cannot be read whole. A
# netlist has no supply pins, so with NETLIST the supply checks cannot run
# and the check fails with that reason.

set failures 0

proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable {UPF SLICE_LEF FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        puts "MISS $variable is not set"
        exit 1
    }
}
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
    set design $::env(LAYOUT)
    set kind   layout
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set design $::env(NETLIST)
    set kind   netlist
} else {
    puts "MISS neither LAYOUT nor NETLIST is set"
    exit 1
}
foreach file [list $::env(UPF) $::env(SLICE_LEF) $design] {
    if {![file readable $file]} {
        puts "MISS $file is missing"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
if {$kind eq "layout"} {
    read_def $design
} else {
    read_verilog $design
    link_design siargao_l2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "siargao_l2"} {
    puts "MISS $design holds no siargao_l2"
    exit 1
}

# -----------------------------------------------------------------------------
# Power intent
# -----------------------------------------------------------------------------

# The tool keeps domains and strategies in the database, but not a
# strategy's elements or supply set, nor the supply sets themselves. Those
# commands are noted on their way into the tool.
set strategies    {}
set supply_sets   {}
set associations  {}

proc option_pairs {words} {
    set pairs {}
    set name  ""
    foreach word $words {
        if {[string match -* $word] && $name eq ""} {
            set name $word
            if {$name in {-update -no_isolation -force_isolation}} {
                lappend pairs $name 1
                set name ""
            }
        } elseif {$name ne ""} {
            lappend pairs $name $word
            set name ""
        } else {
            lappend pairs "" $word
        }
    }
    return $pairs
}

rename set_isolation tool_set_isolation
proc set_isolation {args} {
    global strategies
    set pairs [option_pairs $args]
    set name  [lindex [dict get $pairs ""] end]
    set key   "[dict get $pairs -domain] $name"
    set entry [expr {[dict exists $strategies $key] ? [dict get $strategies $key] : {}}]
    foreach {option value} $pairs {
        if {$option ne ""} {
            dict set entry $option $value
        }
    }
    dict set strategies $key $entry
    uplevel 1 [list tool_set_isolation {*}$args]
}

rename create_supply_set tool_create_supply_set
proc create_supply_set {args} {
    global supply_sets
    set pairs [option_pairs $args]
    set name  [dict get $pairs ""]
    foreach {option value} $pairs {
        if {$option eq "-function"} {
            dict set supply_sets $name [lindex $value 0] [lindex $value 1]
        }
    }
    uplevel 1 [list tool_create_supply_set {*}$args]
}

rename associate_supply_set tool_associate_supply_set
proc associate_supply_set {name option handle} {
    global associations
    dict set associations $handle $name
    uplevel 1 [list tool_associate_supply_set $name $option $handle]
}

if {[catch {read_upf -file $::env(UPF)} error]} {
    puts "MISS the UPF is not read whole: $error"
    exit 1
}

proc supply_net {handle function} {
    global associations supply_sets
    if {![dict exists $associations $handle]} {
        return ""
    }
    set set [dict get $associations $handle]
    if {![dict exists $supply_sets $set $function]} {
        return ""
    }
    return [dict get $supply_sets $set $function]
}

# Slice domains, each holding slice instances, and the domain of the top
set slice_master l2_slice
set slices       {}
set top_domain   ""
foreach domain [$block getPowerDomains] {
    set name     [$domain getName]
    set elements [$domain getElements]
    if {$elements eq "."} {
        set top_domain $name
        continue
    }
    foreach element $elements {
        set inst [$block findInst [string map {[ \\[ ] \\]} $element]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $element]
        }
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
            miss "domain $name names $element, which is no $slice_master instance"
            continue
        }
        dict set slices $element [dict create inst $inst domain $name]
    }
}
if {$top_domain eq ""} {
    miss "no domain holds the top scope"
}
set slice_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        incr slice_count
        if {![dict exists $slices [plain [$inst getName]]]} {
            miss "[plain [$inst getName]] is in no slice domain"
        }
    }
}
if {$slice_count == 0} {
    miss "no $slice_master instance in $design"
}

set top_power [supply_net $top_domain.primary power]
set top_ground [supply_net $top_domain.primary ground]
if {$top_power eq "" || $top_ground eq ""} {
    miss "the supply set of $top_domain is not given"
}
puts "upf: [dict size $slices] slice domains, [dict size $strategies] isolation strategies, top on $top_power"

# -----------------------------------------------------------------------------
# Clamps
# -----------------------------------------------------------------------------

# A slice output rests at the clamp value of the strategy that names its pin,
# or else of the domain's strategy for its outputs.
proc rest_value {domain element port} {
    global strategies
    set value ""
    set named ""
    dict for {key entry} $strategies {
        if {[lindex $key 0] ne $domain || [dict get $entry -applies_to] ni {outputs both}} {
            continue
        }
        if {![dict exists $entry -elements]} {
            if {$value eq ""} {
                set value $key
            }
        } elseif {"$element/$port" in [dict get $entry -elements]} {
            set named $key
        }
    }
    return [expr {$named ne "" ? $named : $value}]
}

# Registers and ports behind a pin, through combinational cells
proc sources {iterm depth} {
    global source_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list "open [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    set name [$net getName]
    if {[info exists source_cache($name)]} {
        return $source_cache($name)
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found "port [plain [$bterm getName]]"
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
            lappend found "register [plain [$inst getName]]"
        } elseif {$depth > 8} {
            lappend found "deep [plain [$inst getName]]"
        } else {
            # Buffers and inverters of a tree do not count as logic levels
            set step [expr {[regexp {^(BUF|HB|INV)} [$master getName]] ? 0 : 1}]
            set inputs 0
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    incr inputs
                    lappend found {*}[sources $input [expr {$depth + $step}]]
                }
            }
            if {$inputs == 0} {
                lappend found "constant [plain [$inst getName]]"
            }
        }
    }
    set source_cache($name) [lsort -unique $found]
    return $source_cache($name)
}

# Receivers of a net, through buffers, each with the buffers before it
proc receivers {net driver path} {
    set found {}
    foreach load [$net getITerms] {
        if {$load eq $driver || ![$load isInputSignal]} {
            continue
        }
        set cell [$load getInst]
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && [llength $path] < 16} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[receivers [$output getNet] $output [concat $path [list $cell]]]
                }
            }
        } else {
            lappend found [list $load $path]
        }
    }
    return $found
}

set clamps       {}
set counts       [dict create and 0 or 0 unloaded 0]
set slice_enable {}
set buffered     {}

dict for {element slice} $slices {
    set inst   [dict get $slice inst]
    set domain [dict get $slice domain]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set port [[$iterm getMTerm] getName]
        set key  [rest_value $domain $element $port]
        if {$key eq ""} {
            miss "$element/$port is covered by no isolation strategy"
            continue
        }
        set entry [dict get $strategies $key]
        set clamp [dict get $entry -clamp_value]
        set clamp_kind [dict get {0 AND2 1 OR2} $clamp]
        set net   [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            dict incr counts unloaded
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            miss "$element/$port reaches a port of the top without a clamp"
        }
        foreach receiver [receivers $net $iterm {}] {
            lassign $receiver load path
            set cell   [$load getInst]
            set master [[$cell getMaster] getName]
            if {![regexp "^${clamp_kind}x\[0-9\]+_ASAP7_75t_(R|L|SL)\$" $master]} {
                miss "$element/$port, resting at $clamp, reaches [plain [$cell getName]] ($master) before a $clamp_kind clamp"
                continue
            }
            dict incr counts [string tolower [string range $clamp_kind 0 end-1]]
            lappend clamps $cell

            # A buffer ahead of the clamp is on VDD_SOC with its input
            # floating while the slice is off.
            if {[llength $path] > 0} {
                lappend buffered "$element/$port through [join [lmap buffer $path {plain [$buffer getName]}] {, }]"
            }

            # The clamp's other input is its enable
            set enables {}
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && $input ne $load} {
                    lappend enables {*}[sources $input 0]
                }
            }
            set registers [lsearch -all -inline $enables "register *"]
            set others    [lsearch -all -inline -not $enables "register *"]
            set others    [lsearch -all -inline -not $others "port scan_mode"]
            if {[llength $registers] != 1 || [llength $others] > 0} {
                miss "clamp [plain [$cell getName]] of $element/$port is enabled from [join $enables {, }]"
                continue
            }
            dict lappend slice_enable $element [lindex $registers 0 1]
        }
    }
}

# The enable of one slice's clamps is one register of the power control,
# named after the strategy's signal, and no slice shares it.
set enable_registers {}
dict for {element registers} $slice_enable {
    set registers [lsort -unique $registers]
    set domain    [dict get $slices $element domain]
    set signal    [dict get [dict get $strategies [rest_value $domain $element ""]] -isolation_signal]
    regexp {^(.*)/[^/]*(\[[0-9]+\])$} $signal -> scope index
    if {[llength $registers] != 1} {
        miss "the clamps of $element are enabled from [llength $registers] registers: [join $registers {, }]"
    } elseif {![string match "$scope.*$index*" [lindex $registers 0]]} {
        miss "the clamps of $element are enabled from [lindex $registers 0], not from $signal"
    } elseif {[lindex $registers 0] in $enable_registers} {
        miss "the clamps of $element share their enable [lindex $registers 0] with another slice"
    }
    lappend enable_registers {*}$registers
    puts "enable: $element from [join $registers {, }]"
}
if {[llength $buffered] > 0} {
    miss "[llength $buffered] slice outputs reach their clamp through buffers, first ones below"
    foreach line [lrange $buffered 0 9] {
        puts "    $line"
    }
}
puts "clamps: [dict get $counts and] AND and [dict get $counts or] OR clamps behind [dict size $slices] slices,\
    [dict get $counts unloaded] slice outputs drive nothing"

# -----------------------------------------------------------------------------
# Slice clock gates
# -----------------------------------------------------------------------------

# Each slice clock comes from a clock gate, through buffers at most
set gates {}
dict for {element slice} $slices {
    set inst [dict get $slice inst]
    set clock [$inst findITerm clk_gpu]
    set path {}
    set gate ""
    set net  [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
    while {$net ne "NULL" && $gate eq "" && [llength $path] < 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        lappend path $driver
        if {[string match ICG* $master]} {
            set gate $driver
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    if {$gate eq ""} {
        miss "the clock of $element comes from no clock gate"
        continue
    }
    lappend gates {*}$path
}
puts "clock gates: [llength [lsearch -all -inline -regexp [lmap cell $gates {[$cell getMaster] getName}] ^ICG]] slice clock gates"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

proc supply_of {inst type} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" ? "none" : [$net getName]}]
        }
    }
    return "none"
}

if {$kind eq "netlist"} {
    miss "supplies not judged: a netlist has no supply pins, give LAYOUT"
} else {
    # Clamps on their strategy's supply, gates on the top's
    set iso_powers {}
    set wrong 0
    dict for {key entry} $strategies {
        if {![dict exists $entry -isolation_supply]} {
            miss "strategy $key names no isolation supply"
            continue
        }
        set set [dict get $entry -isolation_supply]
        if {![dict exists $supply_sets $set power]} {
            miss "strategy $key names $set, which is no supply set"
            continue
        }
        lappend iso_powers [dict get $supply_sets $set power]
    }
    set iso_powers [lsort -unique $iso_powers]
    if {[llength $iso_powers] != 1} {
        miss "the strategies name [llength $iso_powers] isolation supplies"
    }
    foreach cell [lsort -unique $clamps] {
        if {[supply_of $cell POWER] ni $iso_powers || [supply_of $cell GROUND] ne $top_ground} {
            miss "clamp [plain [$cell getName]] is on [supply_of $cell POWER] and [supply_of $cell GROUND]"
        }
    }
    foreach cell $gates {
        if {[supply_of $cell POWER] ne $top_power || [supply_of $cell GROUND] ne $top_ground} {
            miss "slice clock cell [plain [$cell getName]] is on [supply_of $cell POWER] and [supply_of $cell GROUND]"
        }
    }

    # Every other cell on its domain's supply
    set checked 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[dict exists $slices $name]} {
            set handle [dict get $slices $name domain].primary
        } else {
            set handle $top_domain.primary
        }
        set power  [supply_of $inst POWER]
        set ground [supply_of $inst GROUND]
        if {$power ne [supply_net $handle power] || $ground ne [supply_net $handle ground]} {
            if {[incr wrong] <= 10} {
                miss "$name is on $power and $ground, not on $handle"
            }
        }
        incr checked
    }
    if {$wrong > 10} {
        miss "and [expr {$wrong - 10}] more cells off their domain's supply"
    }
    puts "supplies: $checked cells, $wrong off their domain's supply"
}

if {$failures > 0} {
    puts "UPF CHECK FAIL: $failures misses"
    exit 1
}
puts "UPF CHECK PASS"
