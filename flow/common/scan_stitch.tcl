# =============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# =============================================================================
# Runs after the first global placement. SCAN_CHAINS lists one entry per
# clock domain as CLOCK_PORT:SCAN_IN_BUS:SCAN_OUT_BUS; the domain's scan flops
# are cut into as many chains as the bus has bits. No chain leaves its domain.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock source of a pin, through clock gates, buffers and inverters
proc scan_clock_root {block iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Port bits of a bus, by index
proc scan_bus_bits {block bus} {
    set bits {}
    for {set index 0} {[set bterm [$block findBTerm "$bus\[$index\]"]] ne "NULL"} {incr index} {
        lappend bits $bterm
    }
    return $bits
}

proc scan_net_of_bterm {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$bterm getName]_net"]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set domains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock scan_in scan_out
    dict set domains $clock [list $scan_in $scan_out]
    dict set flops $clock {}
}

set strays 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root $block [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        puts "scan: [$inst getName] is clocked from '$root', which has no chains"
        incr strays
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $x $y $inst]
}
if {$strays} {
    error "scan: $strays flops belong to no scan domain"
}

# -----------------------------------------------------------------------------
# Order and stitch
# -----------------------------------------------------------------------------

# Each chain takes one upright strip of the block, by equal counts of flops
# from west to east. Inside a strip it runs north along the strip's west
# half and back south along its east half, so that both ends lie at the
# port edge and every link joins neighbours.
dict for {clock ports} $domains {
    lassign $ports scan_in scan_out
    set inputs  [scan_bus_bits $block $scan_in]
    set outputs [scan_bus_bits $block $scan_out]
    set count   [llength $inputs]
    if {$count == 0 || $count != [llength $outputs]} {
        error "scan: $scan_in and $scan_out do not pair up"
    }

    set by_x    [lsort -integer -index 0 [dict get $flops $clock]]
    set total   [llength $by_x]
    set strips  {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend strips [lmap flop [concat $north $south] { lindex $flop 2 }]
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lindex $strips $chain]

        # A synchronizer's first stage never ends a chain, where its
        # metastable output would reach the scan output directly.
        if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
        }

        set previous [scan_net_of_bterm $block [lindex $inputs $chain]]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
        }

        # The scan output was tied off in the RTL. Where the port already has
        # its buffer, the buffer now takes the chain's end in place of the
        # tie; else a buffer is added, so that the port never loads the last
        # flop's own net.
        set port   [lindex $outputs $chain]
        set label  [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
        set old    [$port getNet]
        set buffer ""
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set buffer [$iterm getInst]
                }
            }
        }
        if {$buffer eq ""} {
            if {$old ne "NULL"} {
                $port disconnect
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}buffer]
            set net    [odb::dbNet_create $block ${label}port]
            [$buffer findITerm Y] connect $net
            $port connect $net
            $buffer setLocation {*}[[lindex $members end] getLocation]
            $buffer setPlacementStatus PLACED
        } else {
            set old [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $previous

        # The tie and its net go once nothing reads the net. A tie net that
        # other logic reads keeps the port's name from the netlist, which
        # would join it to the port again in a DEF, so it is renamed.
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set readers 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            } elseif {[$block findBTerm [$old getName]] ne "NULL"} {
                $old rename ${label}tie
            }
        }
        puts "scan: $clock chain $chain has [llength $members] flops"
    }
}
