# =============================================================================
# global_route.tcl : channel capacity for the global router
# =============================================================================
# The plain channels between slices hold no cells, and no net of the top
# needs them below M7. Open, they drew about 190 client request climbs of
# the top of run 027d off M7 onto M3 and M5, which have one and a half to
# three times its resistance. Their lower layers are closed to the global
# router, so that the climbs stay on M7.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

set channels 0
dict for {row_ly slices} $rows {
  set slices [lsort -integer -index 0 $slices]
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lassign [lindex $slices [expr {$index - 1}]] west_lx west_ux row_uy
    lassign [lindex $slices $index] east_lx
    set region [list [expr {$west_ux / double($dbu)}] [expr {$row_ly / double($dbu)}] \
      [expr {$east_lx / double($dbu)}] [expr {$row_uy / double($dbu)}]]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr channels
  }
}
puts "Global route: M2 to M6 closed in $channels channels"
