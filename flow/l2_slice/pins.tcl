# =============================================================================
# pins.tcl : slice ports on the port edge, grouped by interface
# =============================================================================
# The port edge is south in R0. The top keeps the north row in R0 and mirrors
# the south row (MX), so in both rows it faces the spine, and the west to
# east order of the groups stays the same.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Groups in order from west to east
# The request group takes the middle of the edge, below the tag stack and
# S0, because its address and valid bits have only the input budget of
# 260 ps to pass S0's arbitration and reach the tag macros and the S1
# registers, about 100 um north. The clock and reset enter between the
# request and fill groups.
set groups {
    response {rsp_*}
    memory   {mem_*}
    request  {req_*}
    clock    {clk_gpu rst_n}
    fill     {fill_*}
    ack      {ack_*}
    control  {ctl_*}
    scan     {scan_*}
}

# Within a group the wide data buses take the end away from the middle of
# the edge, and the address and control bits, which S0 reads in the same
# cycle, the end nearest the middle.
set total 0
foreach {name patterns} $groups {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set data    [lsearch -all -inline -regexp $names {_(wdata|rdata|wmask)\[}]
    set control [lsearch -all -inline -not -regexp $names {_(wdata|rdata|wmask)\[}]
    dict set members $name [list [lsort -dictionary $data] [lsort -dictionary $control]]
    incr total [llength $names]
}
if {$total != [llength [get_ports *]]} {
    error "pins: [expr {[llength [get_ports *]] - $total}] ports belong to no group"
}

# Edge shares
# Each group gets a stretch of the edge in proportion to its pins, less a
# margin at both corners.
set margin 2.0
set middle [expr {($die_left + $die_right) / 2.0}]
set usable [expr {$die_right - $die_left - 2 * $margin}]
set start  [expr {$die_left + $margin}]
foreach {name patterns} $groups {
    lassign [dict get $members $name] data control
    set count  [expr {[llength $data] + [llength $control]}]
    set end    [expr {$start + $usable * $count / double($total)}]
    if {($start + $end) / 2.0 < $middle} {
        set names [concat $data $control]
    } else {
        set names [concat $control $data]
    }
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end] -group -order
    set start $end
}
