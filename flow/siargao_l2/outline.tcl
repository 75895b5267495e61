# =============================================================================
# outline.tcl : die and core sized from the slice outline
# =============================================================================

# Cells barred ahead of the floorplan's sizing
source [file join [file dirname [info script]] .. common barred_cells.tcl]

# Slice outline
set db           [ord::get_db]
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set slice_master [$db findMaster $::env(SLICE_MASTER)]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_count  [llength [get_cells -hierarchical g_slice*.u_slice]]
set columns      [expr {$slice_count / 2}]

# Placement grid
# Slice origins step by 0.432 um, the common multiple of the 0.054 um site
# and the 0.048 um M5 track, so that every slice pin lands on a top track.
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set step       0.432

# Slice rows
set channel_limit $::env(SLICE_CHANNEL_MAX)
set column_pitch  [expr {floor(($slice_width + $channel_limit) / $step) * $step}]
set row_width     [expr {($columns - 1) * $column_pitch + $slice_width}]

# Spine and margin in whole rows
set spine_height [expr {ceil($::env(SPINE_HEIGHT) / $row_height) * $row_height}]
set margin       $::env(CORE_MARGIN)

# Die at 3:2
set core_height [expr {2 * $slice_height + $spine_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {round(1.5 * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2 * $margin}]
set east_width  [expr {$core_width - $row_width}]

if {$east_width < $::env(KEEPOUT_SIZE) + $::env(MACRO_ROWS_HALO_X)} {
  error "the keep-out would reach the slices: east column only [format %.2f $east_width] um"
}

puts [format "Outline: slice %.3f x %.3f, channel %.3f, spine %.2f, east column %.2f" \
  $slice_width $slice_height [expr {$column_pitch - $slice_width}] $spine_height $east_width]
puts [format "Outline: die %.3f x %.3f um" $die_width $die_height]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
