# =============================================================================
# floorplan.tcl : slice rows, spine, east column and keep-out
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# Slices 0 to 3 form the north row with their port edge facing south, and
# slices 4 to 7 the south row, mirrored so that their port edge faces north.
set slices {}
foreach cell [get_cells -hierarchical g_slice*.u_slice] {
  set name [[sta::sta_to_db_inst $cell] getName]
  regexp {g_slice\\?\[([0-9]+)\\?\]} $name -> index
  lappend slices [list $index $name]
}
set slices  [lsort -integer -index 0 $slices]
set columns [expr {[llength $slices] / 2}]

set slice_master [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set step         0.432
set column_pitch [expr {floor(($slice_width + $::env(SLICE_CHANNEL_MAX)) / $step) * $step}]
set channel      [expr {$column_pitch - $slice_width}]
set row_ux       [expr {$core_lx + ($columns - 1) * $column_pitch + $slice_width}]

foreach slice $slices {
  lassign $slice index name
  set column [expr {$index % $columns}]
  set x      [expr {$core_lx + $column * $column_pitch}]
  if {$index < $columns} {
    set y           [expr {$core_uy - $slice_height}]
    set orientation R0
  } else {
    set y           $core_ly
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

set north_ly [expr {$core_uy - $slice_height}]
set south_uy [expr {$core_ly + $slice_height}]
set halo_x   $::env(MACRO_ROWS_HALO_X)

puts [format "Floorplan: spine %.3f %.3f %.3f %.3f" $core_lx $south_uy $row_ux $north_ly]
puts [format "Floorplan: east column %.3f %.3f %.3f %.3f" \
  [expr {$row_ux + $halo_x}] $core_ly $core_ux $core_uy]

# Plain channels between neighbouring slices carry no cells.
for {set column 0} {$column < $columns - 1} {incr column} {
  set channel_lx [expr {$core_lx + $column * $column_pitch + $slice_width}]
  set channel_ux [expr {$channel_lx + $channel}]
  foreach {band_ly band_uy} [list $north_ly $core_uy $core_ly $south_uy] {
    create_blockage -region [list $channel_lx $band_ly $channel_ux $band_uy]
  }
}

# -----------------------------------------------------------------------------
# Client port registers
# -----------------------------------------------------------------------------

# Each client's port registers stand in a band at the spine's south edge,
# right above the same share of pins as the pin placement gives it, so that
# its wires climb straight up over the south row on M7 and turn into the
# spine over their own stretch of its edge. Left free, the registers gather
# at the middle of the spine, and repair leads client wires round the slices.
# At 30 um the band's top edge, where the port input buffers and slice 6's
# clamps also stand, left 20 router violations with the port load tables.
set port_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_xbar_(?:req|rsp)\.g_client\\?\[([0-9]+)\\?\]\.(?:u_port|u_output)\.} $name -> client]
      || [regexp {^g_client_reset\\?\[([0-9]+)\\?\]\.} $name -> client]
      || [regexp {^u_xbar_req\.port_open\\?\[([0-9]+)\\?\]} $name -> client]} {
    dict lappend port_cells $client $inst
  }
}
set clients     [lsort -integer [dict keys $port_cells]]
set half        [expr {[llength $clients] / 2}]
set pin_margin  2.0
set band_height 34.0
set band_ly     [expr {$south_uy + $::env(MACRO_ROWS_HALO_Y)}]

foreach client $clients {
  set column [expr {$client < $half ? $columns / 2 - 1 : $columns / 2}]
  set share  [expr {$client < $half ? $client : $client - $half}]
  set count  [expr {$client < $half ? $half : [llength $clients] - $half}]
  set lx     [expr {$core_lx + $column * $column_pitch + $pin_margin}]
  set width  [expr {$slice_width - 2 * $pin_margin}]
  set start  [expr {$lx + $width * $share / $count}]
  set end    [expr {$lx + $width * ($share + 1) / $count}]

  set region [odb::dbRegion_create $block client${client}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($start * $dbu)}] [expr {round($band_ly * $dbu)}] \
    [expr {round($end * $dbu)}] [expr {round(($band_ly + $band_height) * $dbu)}]
  set group [odb::dbGroup_create $region client${client}_ports]
  foreach inst [dict get $port_cells $client] {
    $group addInst $inst
  }
  puts [format "Floorplan: client %d port registers, %d cells in %.3f %.3f %.3f %.3f" $client \
    [llength [dict get $port_cells $client]] $start $band_ly $end [expr {$band_ly + $band_height}]]
}

# -----------------------------------------------------------------------------
# Far request stages
# -----------------------------------------------------------------------------

# The last request register of an outer slice stands in a narrow band along
# that slice's port edge. Left free, it settled halfway along the spine
# between the arbitration stage and the slice, and the slice's input budget
# was missed on the remaining wire. Only these registers are fenced, because
# a fenced band is closed to every other cell.
set far_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar_req\.g_slice\\?\[([0-9]+)\\?\]\.g_far\.} [$inst getName] -> slice]} {
    dict lappend far_cells $slice $inst
  }
}
set far_depth $::env(FAR_BAND_DEPTH)

foreach slice [lsort -integer [dict keys $far_cells]] {
  set column [expr {$slice % $columns}]
  set lx     [expr {$core_lx + $column * $column_pitch + $pin_margin}]
  set ux     [expr {$lx + $slice_width - 2 * $pin_margin}]
  if {$slice < $columns} {
    set uy [expr {$north_ly - $::env(MACRO_ROWS_HALO_Y)}]
    set ly [expr {$uy - $far_depth}]
  } else {
    set ly $band_ly
    set uy [expr {$ly + $far_depth}]
  }

  set region [odb::dbRegion_create $block slice${slice}_far_stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region slice${slice}_far_stage]
  foreach inst [dict get $far_cells $slice] {
    $group addInst $inst
  }
  puts [format "Floorplan: slice %d far stage, %d cells in %.3f %.3f %.3f %.3f" $slice \
    [llength [dict get $far_cells $slice]] $lx $ly $ux $uy]
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# The droop monitor and its sense lines own the northeast corner: no cells
# and no signal wires from M1 to M7.
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_lx   [expr {$die_ux - $keepout_size}]
set keepout_ly   [expr {$die_uy - $keepout_size}]
create_blockage -region [list $keepout_lx $keepout_ly $die_ux $die_uy]

set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
    [expr {round($die_ux * $dbu)}] [expr {round($die_uy * $dbu)}]
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# Rows only in the spine and the east column, and none in the keep-out
set east_lx [expr {$row_ux + $halo_x}]
foreach row [$block getRows] {
  set box    [$row getBBox]
  set site   [$row getSite]
  set width  [$site getWidth]
  set row_ly [expr {[$box yMin] / double($dbu)}]
  set row_uy [expr {[$box yMax] / double($dbu)}]
  set lx     [$box xMin]
  set ux     [$box xMax]
  if {$row_ly < $south_uy || $row_uy > $north_ly} {
    set lx [expr {$ux - int(($ux - round($east_lx * $dbu)) / $width) * $width}]
  }
  if {$row_uy > $keepout_ly} {
    set ux [expr {$lx + int((round($keepout_lx * $dbu) - $lx) / $width) * $width}]
  }
  if {$lx == [$box xMin] && $ux == [$box xMax]} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $lx [$box yMin] $orient HORIZONTAL \
    [expr {($ux - $lx) / $width}] $width
}

# -----------------------------------------------------------------------------
# Clamp inputs
# -----------------------------------------------------------------------------

# Each slice output drives its isolation clamp and nothing else. A buffer
# on that net would stand on VDD_SOC with its input floating while the
# slices are off, so repair keeps out of these nets.
set clamp_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $net setDoNotTouch 1
    incr clamp_nets
  }
}
puts "Floorplan: $clamp_nets slice output nets kept from repair"
