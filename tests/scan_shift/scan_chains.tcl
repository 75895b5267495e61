# =============================================================================
# scan_chains.tcl : scan chains traced through a gate-level netlist
# =============================================================================
# Usage: tclsh scan_chains.tcl TOP DESCRIPTION NETLIST...
#
# Chains are followed back from each scan output through the netlists of
# the top and its blocks. A flop on no chain, a chain that changes clock,
# or netlist text that is not understood stops the script with an error.

lassign $argv top description
set netlists [lrange $argv 2 end]
if {$top eq "" || $description eq "" || [llength $netlists] == 0} {
    puts stderr "usage: tclsh scan_chains.tcl TOP DESCRIPTION NETLIST..."
    exit 2
}

# Leaf cells by master name
set scan_flop_pattern  {^SDF[HL]x[0-9]+_ASAP7}
set plain_flop_pattern {^(DFF|DHL|DLL|SDF)}
set buffer_pattern     {^(BUF|HB)[A-Za-z0-9]*_ASAP7}
set inverter_pattern   {^(INV|CKINV)[A-Za-z0-9]*_ASAP7}
set clamp_pattern      {^(AND2|OR2)x[0-9]+_ASAP7}
set gate_pattern       {^ICG}
set output_pins        {Y QN Q GCLK H L CON SN rd_out rdata_out}

# =============================================================================
# Netlist reader
# =============================================================================

proc fail {message} {
    puts stderr "scan chains: $message"
    exit 1
}

# Names lose the escape, so that "\a.b[3] " and a bus bit "a.b [3]" meet
proc read_tokens {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text

    set pattern {\\[^\s]+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[0-9]+|[(){}\[\],;.=:#]}
    regsub -all -- $pattern $text " " rest
    if {[string trim $rest] ne ""} {
        set stray [string range [string trim $rest] 0 40]
        fail "$file: text not understood near '$stray'"
    }
    set tokens {}
    foreach token [regexp -all -inline -- $pattern $text] {
        if {[string index $token 0] eq "\\"} {
            set token [string range $token 1 end]
        }
        lappend tokens $token
    }
    return $tokens
}

# Statement reader over one file's tokens
proc next_token {} {
    global tokens position
    set token [lindex $tokens $position]
    incr position
    return $token
}

proc peek_token {} {
    global tokens position
    return [lindex $tokens $position]
}

proc expect_token {wanted} {
    set token [next_token]
    if {$token ne $wanted} {
        fail "expected '$wanted', found '$token' at token $::position"
    }
}

proc skip_statement {} {
    while {[set token [next_token]] ne ";"} {
        if {$token eq ""} {
            fail "unexpected end of netlist"
        }
    }
}

proc skip_parentheses {} {
    expect_token "("
    set depth 1
    while {$depth > 0} {
        set token [next_token]
        if {$token eq "("} {
            incr depth
        } elseif {$token eq ")"} {
            incr depth -1
        } elseif {$token eq ""} {
            fail "unexpected end of netlist"
        }
    }
}

# Optional [msb:lsb] ahead of declared names
proc read_range {} {
    if {[peek_token] ne "\["} {
        return {}
    }
    next_token
    set msb [next_token]
    expect_token ":"
    set lsb [next_token]
    expect_token "\]"
    return [list $msb $lsb]
}

proc range_bits {name range} {
    if {$range eq {}} {
        return [list $name]
    }
    lassign $range msb lsb
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {1} {incr index $step} {
        lappend bits "$name\[$index\]"
        if {$index == $lsb} {
            break
        }
    }
    return $bits
}

# A sized constant as one "1'bV" token per bit, MSB first
proc constant_bits {token} {
    if {![regexp {^([0-9]*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$} $token -> width base digits]} {
        fail "constant '$token' not understood"
    }
    set digits [string map {_ ""} [string tolower $digits]]
    switch -- [string tolower $base] {
        b { set bits [split $digits ""] }
        h {
            set bits {}
            foreach digit [split $digits ""] {
                if {$digit eq "x" || $digit eq "z"} {
                    lappend bits $digit $digit $digit $digit
                } else {
                    set value [format %04b [scan $digit %x]]
                    lappend bits {*}[split $value ""]
                }
            }
        }
        default {
            set value [format %b [expr {$digits}]]
            set bits [split $value ""]
        }
    }
    if {$width eq ""} {
        set width 32
    }
    while {[llength $bits] < $width} {
        set bits [linsert $bits 0 0]
    }
    set bits [lrange $bits end-[expr {$width - 1}] end]
    return [lmap bit $bits { string cat "1'b" $bit }]
}

# One expression as a list of bits, MSB first
proc expression_bits {module} {
    global widths
    set token [next_token]
    if {$token eq "\{"} {
        set bits {}
        if {[string is integer -strict [peek_token]]} {
            set count [next_token]
            set inner [expression_bits $module]
            expect_token "\}"
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend bits {*}$inner
            }
        } else {
            while 1 {
                lappend bits {*}[expression_bits $module]
                set token [next_token]
                if {$token eq "\}"} {
                    break
                }
                if {$token ne ","} {
                    fail "in $module: ',' or '\}' expected in a concatenation, found '$token'"
                }
            }
        }
        return $bits
    }
    if {[string match "*'*" $token]} {
        return [constant_bits $token]
    }
    if {[peek_token] eq "\["} {
        next_token
        set msb [next_token]
        if {[peek_token] eq ":"} {
            next_token
            set lsb [next_token]
            expect_token "\]"
            return [range_bits $token [list $msb $lsb]]
        }
        expect_token "\]"
        return [list "$token\[$msb\]"]
    }
    if {[dict exists $widths $module $token]} {
        return [range_bits $token [dict get $widths $module $token]]
    }
    return [list $token]
}

# Modules: ports, directions, widths, instances and assigns
proc read_module {} {
    global widths directions ports instances assigns
    set module [next_token]
    dict set widths $module {}
    dict set directions $module {}
    dict set ports $module {}
    dict set instances $module {}
    dict set assigns $module {}

    if {[peek_token] eq "#"} {
        next_token
        skip_parentheses
    }
    if {[peek_token] eq "("} {
        next_token
        set direction ""
        set range {}
        while {[set token [next_token]] ne ")"} {
            if {$token in {input output inout}} {
                set direction $token
                if {[peek_token] eq "wire"} {
                    next_token
                }
                set range [read_range]
            } elseif {$token ne ","} {
                dict lappend ports $module $token
                if {$direction ne ""} {
                    dict set directions $module $token $direction
                    if {$range ne {}} {
                        dict set widths $module $token $range
                    }
                }
            }
        }
    }
    expect_token ";"

    while 1 {
        set token [next_token]
        switch -- $token {
            "" {
                fail "$module has no endmodule"
            }
            endmodule {
                return
            }
            input - output - inout - wire - reg - tri - supply0 - supply1 {
                if {[peek_token] in {wire reg}} {
                    next_token
                }
                set range [read_range]
                while {[set name [next_token]] ne ";"} {
                    if {$name eq ","} {
                        continue
                    }
                    if {$range ne {}} {
                        dict set widths $module $name $range
                    }
                    if {$token in {input output inout}} {
                        dict set directions $module $name $token
                    }
                }
            }
            parameter - localparam - defparam {
                skip_statement
            }
            assign {
                while 1 {
                    set left [expression_bits $module]
                    expect_token "="
                    set right [expression_bits $module]
                    if {[llength $left] != [llength $right]} {
                        fail "in $module: assign of [llength $right] bits to [llength $left]"
                    }
                    foreach bit $left source $right {
                        dict set assigns $module $bit $source
                    }
                    set token [next_token]
                    if {$token eq ";"} {
                        break
                    }
                    if {$token ne ","} {
                        fail "in $module: assign ends in '$token'"
                    }
                }
            }
            default {
                read_instance $module $token
            }
        }
    }
}

proc read_instance {module master} {
    global instances
    if {![regexp {^[A-Za-z_]} $master]} {
        fail "in $module: statement starting with '$master' not understood"
    }
    if {[peek_token] eq "#"} {
        next_token
        skip_parentheses
    }
    set name [next_token]
    expect_token "("
    set pins {}
    if {[peek_token] ne ")"} {
        while 1 {
            if {[next_token] ne "."} {
                fail "in $module: $master $name has a connection by position"
            }
            set pin [next_token]
            expect_token "("
            if {[peek_token] eq ")"} {
                set bits {}
            } else {
                set bits [expression_bits $module]
            }
            expect_token ")"
            dict set pins $pin $bits
            set token [next_token]
            if {$token eq ")"} {
                break
            }
            if {$token ne ","} {
                fail "in $module: $master $name: ',' or ')' expected, found '$token'"
            }
        }
    } else {
        next_token
    }
    expect_token ";"
    dict set instances $module $name [list $master $pins]
}

set widths     {}
set directions {}
set ports      {}
set instances  {}
set assigns    {}

foreach file $netlists {
    set tokens   [read_tokens $file]
    set position 0
    while {$position < [llength $tokens]} {
        set token [next_token]
        if {$token eq "module"} {
            read_module
        } else {
            fail "$file: '$token' outside a module"
        }
    }
}
unset tokens

if {![dict exists $instances $top]} {
    fail "no module $top in [join $netlists]"
}

# =============================================================================
# Connectivity
# =============================================================================

# Driver of each net bit, per module: {instance pin bit-index}
proc index_module {module} {
    global instances directions drivers output_pins
    if {[dict exists $drivers $module]} {
        return
    }
    set driven {}
    dict for {name entry} [dict get $instances $module] {
        lassign $entry master pins
        set child [dict exists $instances $master]
        dict for {pin bits} $pins {
            if {$child} {
                set port $pin
                if {![dict exists $directions $master $port]} {
                    regexp {^(.*)\[[0-9]+\]$} $pin -> port
                }
                if {![dict exists $directions $master $port]} {
                    fail "$master has no port $pin, which $module/$name connects"
                }
                set is_output [expr {[dict get $directions $master $port] eq "output"}]
            } else {
                set is_output [expr {$pin in $output_pins}]
            }
            set count [llength $bits]
            for {set index 0} {$index < $count} {incr index} {
                set bit [lindex $bits $index]
                set place [list $name $pin [expr {$count - 1 - $index}]]
                if {$is_output} {
                    dict lappend driven $bit $place
                }
            }
        }
    }
    dict set drivers $module $driven
}

set drivers {}

# Port bit of a module port as named in that module: pin index 0 is the LSB
proc port_bit {module pin index} {
    global widths
    if {![dict exists $widths $module $pin]} {
        return $pin
    }
    lassign [dict get $widths $module $pin] msb lsb
    if {$msb >= $lsb} {
        return "$pin\[[expr {$lsb + $index}]\]"
    }
    return "$pin\[[expr {$lsb - $index}]\]"
}

# Parent connection of an input port bit of the current scope
proc parent_net {scope bit} {
    global instances widths
    lassign [lindex $scope end] module instance parent
    set pins [lindex [dict get $instances $parent $instance] 1]
    if {![regexp {^(.*)\[([0-9]+)\]$} $bit -> pin index] || ![dict exists $widths $module $pin]} {
        set pin $bit
        set index 0
    } else {
        lassign [dict get $widths $module $pin] msb lsb
        set index [expr {$msb >= $lsb ? $index - $lsb : $lsb - $index}]
    }
    if {![dict exists $pins $pin]} {
        if {[dict exists $pins $bit]} {
            return [lindex [dict get $pins $bit] 0]
        }
        return ""
    }
    set bits [dict get $pins $pin]
    return [lindex $bits [expr {[llength $bits] - 1 - $index}]]
}

# Hierarchical scope: list of {module instance parent-module}, top first
proc scope_path {scope} {
    set names {}
    foreach level [lrange $scope 1 end] {
        lappend names [lindex $level 1]
    }
    return [join $names /]
}

proc full_name {scope name} {
    set path [scope_path $scope]
    if {$path eq ""} {
        return $name
    }
    return "$path/$name"
}

# The driver of a net bit: {kind scope detail}, where kind is port, cell or
# constant. Assigns and block boundaries are passed through.
proc find_driver {scope bit} {
    global assigns directions drivers instances top
    for {set step 0} {$step < 64} {incr step} {
        set module [lindex $scope end 0]
        if {[string match "1'b*" $bit]} {
            return [list constant $scope $bit]
        }
        if {[dict exists $assigns $module $bit]} {
            set bit [dict get $assigns $module $bit]
            continue
        }
        if {![regexp {^(.*)\[[0-9]+\]$} $bit -> base]} {
            set base $bit
        }
        if {[dict exists $directions $module $base] && [dict get $directions $module $base] eq "input"} {
            if {[llength $scope] == 1} {
                return [list port $scope $bit]
            }
            set net [parent_net $scope $bit]
            if {$net eq ""} {
                return [list open $scope $bit]
            }
            set scope [lrange $scope 0 end-1]
            set bit $net
            continue
        }
        index_module $module
        if {![dict exists $drivers $module $bit]} {
            return [list open $scope $bit]
        }
        set places [dict get $drivers $module $bit]
        if {[llength $places] != 1} {
            fail "[full_name $scope $bit] has [llength $places] drivers"
        }
        lassign [lindex $places 0] name pin index
        set master [lindex [dict get $instances $module $name] 0]
        if {[dict exists $instances $master]} {
            lappend scope [list $master $name $module]
            set bit [port_bit $master $pin $index]
            continue
        }
        return [list cell $scope [list $name $master $pin]]
    }
    fail "[full_name $scope $bit]: no driver within 64 steps"
}

proc cell_pin {scope name pin} {
    global instances
    set module [lindex $scope end 0]
    set pins [lindex [dict get $instances $module $name] 1]
    if {![dict exists $pins $pin]} {
        return ""
    }
    return [lindex [dict get $pins $pin] 0]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {scope bit} {
    global buffer_pattern inverter_pattern gate_pattern
    for {set step 0} {$step < 64} {incr step} {
        lassign [find_driver $scope $bit] kind scope detail
        if {$kind eq "port"} {
            return $detail
        }
        if {$kind ne "cell"} {
            return "none"
        }
        lassign $detail name master pin
        if {[regexp $buffer_pattern $master] || [regexp $inverter_pattern $master]} {
            set bit [cell_pin $scope $name A]
        } elseif {[regexp $gate_pattern $master]} {
            set bit [cell_pin $scope $name CLK]
        } else {
            return "none"
        }
    }
    return "none"
}

# =============================================================================
# Chains
# =============================================================================

# Every scan output bit of the top, by port order
set outputs {}
foreach port [dict get $ports $top] {
    if {[string match scan_out* $port] && [dict get $directions $top $port] eq "output"} {
        lappend outputs {*}[lreverse [range_bits $port [expr {[dict exists $widths $top $port] ? [dict get $widths $top $port] : {}}]]]
    }
}
if {[llength $outputs] == 0} {
    fail "$top has no scan output"
}

set top_scope [list [list $top "" ""]]
set chains    {}
set members   {}
set clamps    {}

foreach output $outputs {
    set bit       $output
    set scope     $top_scope
    set flops     {}
    set inversion 0
    set clock     ""
    set passed    {}
    set steps     0

    while 1 {
        if {[incr steps] > 1000000} {
            fail "$output loops"
        }
        lassign [find_driver $scope $bit] kind scope detail
        if {$kind eq "port"} {
            if {![string match scan_in* $detail]} {
                fail "$output starts at port $detail, not at a scan input"
            }
            set input $detail
            break
        }
        if {$kind ne "cell"} {
            fail "$output is broken: [full_name $scope $detail] is $kind"
        }
        lassign $detail name master pin
        set instance [full_name $scope $name]
        if {[regexp $scan_flop_pattern $master]} {
            if {$pin ne "QN"} {
                fail "$output passes $instance through pin $pin"
            }
            if {[dict exists $members $instance]} {
                fail "$instance is on two chains"
            }
            set root [clock_root $scope [cell_pin $scope $name CLK]]
            if {$clock eq ""} {
                set clock $root
            } elseif {$root ne $clock} {
                fail "$output changes from $clock to $root at $instance"
            }
            lappend flops [list $instance $inversion]
            dict set members $instance 1
            set inversion [expr {$inversion ^ 1}]
            set bit [cell_pin $scope $name SI]
        } elseif {[regexp $buffer_pattern $master]} {
            set bit [cell_pin $scope $name A]
        } elseif {[regexp $inverter_pattern $master]} {
            set inversion [expr {$inversion ^ 1}]
            set bit [cell_pin $scope $name A]
        } elseif {[regexp $clamp_pattern $master]} {
            lappend passed [list $scope $name]
            set bit [cell_pin $scope $name A]
        } else {
            fail "$output passes through $master $instance"
        }
        if {$bit eq ""} {
            fail "$output is open at $instance"
        }
    }

    # Positions count from the scan input. A flop's entry holds the
    # inversions between it and the scan output, turned here into the
    # inversions between the scan input and its SI pin.
    set count [llength $flops]
    set order {}
    foreach flop [lreverse $flops] {
        lassign $flop instance after
        lappend order [list $instance [expr {$inversion ^ $after ^ 1}]]
    }
    dict set chains $output [list $input $clock $count $inversion $order [llength $passed]]
    foreach clamp $passed {
        dict set clamps [full_name {*}$clamp] [list $output {*}$clamp]
    }
}

# =============================================================================
# Coverage
# =============================================================================

# Every flop in the hierarchy, with its full name
proc all_flops {scope} {
    global instances scan_flop_pattern plain_flop_pattern
    set found {}
    set module [lindex $scope end 0]
    dict for {name entry} [dict get $instances $module] {
        set master [lindex $entry 0]
        if {[dict exists $instances $master]} {
            lappend found {*}[all_flops [concat $scope [list [list $master $name $module]]]]
        } elseif {[regexp $plain_flop_pattern $master]} {
            lappend found [list [full_name $scope $name] $master]
        }
    }
    return $found
}

set total   0
set missing 0
foreach flop [all_flops $top_scope] {
    lassign $flop name master
    incr total
    if {![dict exists $members $name]} {
        incr missing
        if {$missing <= 10} {
            puts stderr "scan chains: $master $name is on no chain"
        }
    }
}
if {$missing} {
    fail "$missing of $total flops are on no chain"
}

# =============================================================================
# Isolation flops
# =============================================================================

# Flops behind a clamp's enable pin, through at most eight cells of logic
proc enable_flops {scope bit depth} {
    global scan_flop_pattern output_pins instances
    lassign [find_driver $scope $bit] kind scope detail
    if {$kind ne "cell" || $depth > 8} {
        return {}
    }
    lassign $detail name master pin
    if {[regexp $scan_flop_pattern $master]} {
        return [list [full_name $scope $name]]
    }
    set found {}
    set module [lindex $scope end 0]
    dict for {input bits} [lindex [dict get $instances $module $name] 1] {
        if {$input ni $output_pins} {
            foreach source $bits {
                lappend found {*}[enable_flops $scope $source [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

set isolation {}
dict for {clamp entry} $clamps {
    lassign $entry output scope name
    foreach flop [enable_flops $scope [cell_pin $scope $name B] 0] {
        dict lappend isolation $flop $clamp
    }
}

# Chain and position of each isolation flop
set placed {}
dict for {output chain} $chains {
    lassign $chain input clock count inversion order
    set index 0
    foreach flop $order {
        incr index
        lassign $flop instance before
        if {[dict exists $isolation $instance]} {
            dict set placed $instance [list $input $index $before]
        }
    }
}

# =============================================================================
# Description
# =============================================================================

proc port_and_bit {bit} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $bit -> port index]} {
        return "$port $index"
    }
    return "$bit 0"
}

set channel [open $description w]
puts $channel "# Scan chains of $top, traced through [join $netlists]"
puts $channel "# $total flops on [dict size $chains] chains"
puts $channel "#"
puts $channel [format "# %-8s %-22s %-22s %-12s %7s %10s %s" kind scan_in scan_out clock flops inversions clamps]
dict for {output chain} $chains {
    lassign $chain input clock count inversion order passed
    puts $channel [format "%-10s %-22s %-22s %-12s %7d %10d %d" chain [port_and_bit $input] [port_and_bit $output] $clock $count $inversion $passed]
}
if {[dict size $placed]} {
    puts $channel "#"
    puts $channel [format "# %-8s %-22s %8s %10s %s" kind scan_in position inversions flop]
    dict for {flop entry} $placed {
        lassign $entry input index before
        puts $channel [format "%-10s %-22s %8d %10d %s" isolation [port_and_bit $input] $index $before $flop]
    }
}
close $channel

puts "scan chains: $total flops on [dict size $chains] chains, [dict size $placed] isolation flops on them, [dict size $clamps] clamps passed"
