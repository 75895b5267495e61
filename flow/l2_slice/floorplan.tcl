# =============================================================================
# floorplan.tcl : slice macro placement from the data flow
# =============================================================================
# The port edge is south. Banks stand in four columns at the west and east
# edges above a strip of port logic, the write-combining register files sit
# on that strip in the middle, and the tag stack faces the compare logic at
# the height where the bank address pins meet.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_locked {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

set banks     [macros_of $block fakeram_256x128]
set tags      [macros_of $block fakeram7_64x28]
set registers {}
set owners    {}
foreach file [macros_of $block fakeregfile_64x64] {
    if {[string match *owner* [$file getName]]} {
        lappend owners $file
    } else {
        lappend registers $file
    }
}
if {[llength $banks] != 8 || [llength $tags] != 4 || [llength $registers] != 5 || [llength $owners] != 1} {
    error "slice floorplan expects 8 banks, 4 tags, 5 buffer register files and 1 owner register file"
}

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set tag_width   [expr {[[[lindex $tags 0] getMaster] getWidth] / double($dbu)}]
set tag_height  [expr {[[[lindex $tags 0] getMaster] getHeight] / double($dbu)}]
set file_width  [expr {[[[lindex $registers 0] getMaster] getWidth] / double($dbu)}]
set file_height [expr {[[[lindex $registers 0] getMaster] getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Bank columns
# -----------------------------------------------------------------------------

# Each bank is two macros stacked in one column. Their pins are on one long
# side with the address at one end, so the lower macro keeps the address at
# its top and the upper one is flipped to bring it down: both halves take
# their address at the join, level with the tag stack.
#
# The outer column of each side faces a routing channel that crosses the
# inner column on M5 and M6; the inner column faces the logic directly.
# The channel is narrower than two row halos (config.mk), so it holds no
# cells.
set channel      6.0

# Macros go on row boundaries, one row apart in a column; place_macro may
# still lift a macro by a few tracks to put its pins on them.
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set column_base [expr {$core_bottom + $row * floor(($core_top - 2 * $bank_height - 2 * $row - $core_bottom) / $row)}]
set join_height [expr {$column_base + $row * ceil($bank_height / $row) + $row}]

set columns [list \
    [list $core_left                                                  west] \
    [list [expr {$core_left + $bank_width + $channel}]                west] \
    [list [expr {$core_right - 2 * $bank_width - $channel}]           east] \
    [list [expr {$core_right - $bank_width}]                          east]]

foreach column $columns {lower upper} $banks {
    lassign $column x side
    if {$side eq "west"} {
        place_locked $lower $x $column_base MY
        place_locked $upper $x $join_height R180
    } else {
        place_locked $lower $x $column_base R0
        place_locked $upper $x $join_height MX
    }
}

# -----------------------------------------------------------------------------
# Middle region
# -----------------------------------------------------------------------------

# The inner bank columns keep a channel of the same width clear of macros
# in front of their pins.
set middle_left  [expr {$core_left + 2 * $bank_width + 2 * $channel}]
set middle_right [expr {$core_right - 2 * $bank_width - 2 * $channel}]
set middle_width [expr {$middle_right - $middle_left}]

# Tag stack
# Four ways stacked at the join with their pin side facing west, where the
# compare and way-select logic drives the address of both bank sides.
set stack_x [expr {$middle_left + $middle_width / 2.0}]
set stack_y [expr {$join_height - 2 * $tag_height - 2 * $row}]
foreach tag $tags {
    place_locked $tag $stack_x $stack_y R0
    set stack_y [expr {$stack_y + $row * ceil($tag_height / $row)}]
}

# Owner register file
# It is read at S1 and written at S2 on paths with a whole cycle to spare,
# so it stands at the north end of the middle region, away from the tag
# compare and bank select logic at the join. Its pins face west.
set owner_x [expr {$stack_x + 0.5}]
set owner_y [expr {$core_bottom + $row * floor(($core_top - $file_height - 2 * $row - $core_bottom) / $row)}]
place_locked [lindex $owners 0] $owner_x $owner_y R0

# Write-combining register files
# Every file sends about 150 nets to the port strip through the channel on
# its pin side. In one row of five, the 5.7 um channels crossed the strip's
# edge with fewer tracks than wires, worst beside the inner bank columns,
# whose wires come down the same way. Three files stand on the port strip
# with 15 um channels: one at each end, facing the middle, and one in the
# middle. The other two stand above the end files, clear of the bank
# columns, and face each other across the middle region. Between them the
# pipeline's miss and defer checks met the files' nets in a 15 um channel,
# which global routing could not close at 52,400 cells. A corridor of 8 um
# between the two rows lets traffic between the slice halves pass.
set file_gap [expr {($middle_width - 3 * $file_width) / 3.0}]
set corridor 8.0
set file_row [expr {$column_base + $row * ceil(($file_height + $corridor) / $row)}]
set centre_x [expr {$middle_left + $file_width + $file_gap}]
lassign $registers data0 data1 data2 data3 mask
place_locked $data0 $middle_left $column_base MY
place_locked $mask  $centre_x $column_base MY
place_locked $data3 [expr {$middle_right - $file_width}] $column_base R0
place_locked $data1 $middle_left $file_row MY
place_locked $data2 [expr {$middle_right - $file_width}] $file_row R0
