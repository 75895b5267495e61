# =============================================================================
# place_clamps.tcl : isolation clamps beside their slice pins
# =============================================================================
# The net from a slice output to its clamp is kept from repair (floorplan),
# so the slice's own output buffer drives it. Timing-driven placement pulls
# each clamp toward the logic that it feeds, which left nets of 100 um and
# more on the outer slices. Each clamp moves to its slice pin, just outside
# the slice's port edge, before the placement repair, and repair buffers the
# clamp's output instead.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(1.0 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set clamps {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend clamps [$load getInst]
      }
    }
    if {[llength $clamps] != 1 || ![string match u_iso.* [[lindex $clamps 0] getName]]} {
      error "clamps: [$inst getName]/[[$iterm getMTerm] getName] drives [llength $clamps] cells, not one clamp"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clamps: no place for [$inst getName]/[[$iterm getMTerm] getName]"
    }

    # The port edge is the slice edge nearer the pin
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    set clamp [lindex $clamps 0]
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "Clamps: $moved clamps placed beside their slice pins"

source [file join [file dirname [info script]] .. common repair_placed.tcl]
