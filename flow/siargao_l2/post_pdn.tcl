# =============================================================================
# post_pdn.tcl : grid joins and bump sources after pdngen
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Joins
# -----------------------------------------------------------------------------

# pdngen stops each grid short of its neighbour, which leaves every slice
# apart from the spine. M9 straps of VSS and VDD_GFX that line up across a
# gap with no other M9 in it are bridged: ground at every slice edge, and
# VDD_GFX through the spine on the middle strap of each supply column.
set tech    [ord::get_db_tech]
set m8      [$tech findLayer M8]
set m9      [$tech findLayer M9]
set spacing [expr {round(1.0 * $dbu)}]

set occupied {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend occupied [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

set through {}
foreach net_name {VSS VDD_GFX} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $swire]
      }
    }
  }
  set straps [lsort -integer -index 1 $straps]
  set straps [lsort -integer -index 0 $straps]

  set previous {}
  foreach strap $straps {
    lassign $strap lx ly ux uy swire
    set bridge 0
    if {[llength $previous] > 0} {
      lassign $previous previous_lx previous_ly previous_ux previous_uy
      set bridge [expr {$lx == $previous_lx && $ux == $previous_ux && $ly > $previous_uy}]
    }
    foreach other $occupied {
      if {!$bridge} {
        break
      }
      lassign $other other_lx other_ly other_ux other_uy
      if {$other_lx < $ux + $spacing && $other_ux > $lx - $spacing
          && $other_ly < $ly && $other_uy > $previous_uy} {
        set bridge 0
      }
    }
    if {$bridge} {
      odb::dbSBox_create $swire $m9 $lx $previous_uy $ux $ly STRIPE
      if {$net_name eq "VDD_GFX"} {
        lappend through [list $lx $ux]
      }
    }
    set previous $strap
  }
}

# One M8 strap of 1.6 um along the middle of the spine, in a gap of the
# spine's own M8 pattern, ties the VDD_GFX columns of all slices together.
set link_y   [expr {round(($::core_ly + $::link) * $dbu)}]
set half     [expr {round(0.8 * $dbu)}]
set link_lx  [tcl::mathfunc::min {*}[lmap column $through {lindex $column 0}]]
set link_ux  [tcl::mathfunc::max {*}[lmap column $through {lindex $column 1}]]
set link_net [$block findNet VDD_GFX]
set link_wire [odb::dbSWire_create $link_net ROUTED]
odb::dbSBox_create $link_wire $m8 $link_lx [expr {$link_y - $half}] $link_ux [expr {$link_y + $half}] \
  STRIPE

set via   [$tech findVia VIA89]
set cut   [expr {round(0.4 * $dbu)}]
foreach column $through {
  lassign $column lx ux
  for {set x [expr {$lx + $cut / 2}]} {$x < $ux} {incr x $cut} {
    for {set y [expr {$link_y - $half + $cut / 2}]} {$y < $link_y + $half} {incr y $cut} {
      odb::dbSBox_create $link_wire $via $x $y STRIPE
    }
  }
}
puts "Grid: VDD_GFX passes the spine in [llength $through] columns"

# -----------------------------------------------------------------------------
# Bump sources
# -----------------------------------------------------------------------------

# Each bump is a pad over the M9 straps of its rail. The sign-off drop
# analysis takes it as source points along every strap under the pad.
set die    [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set reach  [expr {round($::bump_pad / 2 * $dbu)}]

foreach net_name {VDD_GFX VDD_SOC VSS} {
  set rail_straps($net_name) {}
  set sources($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend rail_straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# A rail owns a pad when at least two of its straps run the full height of
# the pad. Where a column crosses from a slice to the spine, the rail with
# more straps under the pad takes it.
foreach {shift nets} [list 0.0 {VDD_GFX VDD_SOC} [expr {$::bump_pitch / 2}] {VSS}] {
  for {set x [expr {$::bump_phase + $shift}]} {$x < $die_ux} {set x [expr {$x + $::bump_pitch}]} {
    for {set y [expr {$::bump_row + $shift}]} {$y < $die_uy} {set y [expr {$y + $::bump_pitch}]} {
      set bump_x [expr {round($x * $dbu)}]
      set bump_y [expr {round($y * $dbu)}]
      set best   ""
      foreach net_name $nets {
        set length [dict create]
        foreach strap $rail_straps($net_name) {
          lassign $strap lx ly ux uy
          if {$lx < $bump_x - $reach || $ux > $bump_x + $reach} {
            continue
          }
          set overlap [expr {min($uy, $bump_y + $reach) - max($ly, $bump_y - $reach)}]
          if {$overlap > 0} {
            dict incr length [expr {($lx + $ux) / 2}] $overlap
          }
        }
        set full($net_name) {}
        dict for {strap_x covered} $length {
          if {$covered >= 2 * $reach} {
            lappend full($net_name) $strap_x
          }
        }
        if {[llength $full($net_name)] >= 2
            && ($best eq "" || [llength $full($net_name)] > [llength $full($best)])} {
          set best $net_name
        }
      }
      if {$best eq ""} {
        continue
      }
      foreach strap_x [lsort -integer $full($best)] {
        foreach step {-6.0 0.0 6.0} {
          lappend sources($best) [format {["M9", %.3f, %.3f]} \
            [expr {$strap_x / double($dbu)}] [expr {$y + $step}]]
        }
      }
    }
  }
}

foreach net_name {VDD_GFX VDD_SOC VSS} {
  puts "Grid: $net_name fed at [llength $sources($net_name)] points under its bumps"
}
if {[info exists ::env(RESULTS_DIR)]} {
  set stream [open $::env(RESULTS_DIR)/power_sources.toml w]
  puts $stream "# Generated by flow/siargao_l2/post_pdn.tcl from the top's grid: bump sources of each rail"
  puts $stream {[power]}
  foreach net_name {VDD_GFX VDD_SOC VSS} {
    puts $stream "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "],\n\]"
  }
  close $stream
}
