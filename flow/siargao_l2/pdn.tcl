# =============================================================================
# pdn.tcl : VDD_GFX, VDD_SOC and VSS grids of the top
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# The first rule that matches a pin wins, so the slices' rule comes first.
add_global_connection -net VDD_GFX -inst_pattern {g_slice.*u_slice} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SOC -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_SOC -ground VSS -secondary_power VDD_GFX

# -----------------------------------------------------------------------------
# Bump columns
# -----------------------------------------------------------------------------

# Each rail has bumps at a 50 um pitch, supply and ground staggered by half
# a pitch. A supply column stands 15 um east of the slice rows, so that one
# pad fits in the east column, and a supply row 25 um off the spine's middle,
# so that two fit in the spine. Three M9 straps run under each column.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
  }
}
set row_ux   [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
set spine_ly [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set spine_uy [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMin}]]

set bump_pitch   50.0
set bump_pad     16.0
set bump_phase   [expr {fmod($row_ux / double($dbu) + 15.0, $bump_pitch)}]
set bump_row     [expr {fmod(($spine_ly + $spine_uy) / 2.0 / $dbu - $bump_pitch / 2, $bump_pitch)}]
set strap_offset {-5.0 0.0 5.0}
set m9_width     1.6

# The spine's M8 pattern leaves a gap 11.7 um into each 10.8 um period.
set core_ly [expr {[$core yMin] / double($dbu)}]
set middle  [expr {($spine_ly + $spine_uy) / 2.0 / $dbu - $core_ly}]
set link    [expr {round(($middle - 11.7) / 10.8) * 10.8 + 11.7}]

# -----------------------------------------------------------------------------
# Spine and east column
# -----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD_SOC VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD_SOC VSS}
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 2.580 -pitch  5.4 -offset 1.080 -nets {VDD_SOC VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.080 -nets {VDD_SOC VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700 -nets {VDD_SOC VSS}
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 3.600 -nets {VDD_SOC VSS}

# The middle strap of each supply column is left out here, so that VDD_GFX
# can pass through the spine from the north row to the south row.
set core_lx [expr {[$core xMin] / double($dbu)}]
foreach offset $strap_offset {
  set supply_x [expr {fmod($bump_phase + $offset - $core_lx + 4 * $bump_pitch, $bump_pitch)}]
  set ground_x [expr {fmod($supply_x + $bump_pitch / 2, $bump_pitch)}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $bump_pitch -offset $ground_x -nets {VSS}
  if {$offset != 0.0} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $bump_pitch -offset $supply_x \
      -nets {VDD_SOC}
  }
}

# Via arrays above M6 need wider cut pitches than the defaults to meet the
# V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# One grid a slice, so that its straps keep the die's bump phase. The
# channels stay with the spine's grid.
foreach inst $slices {
  set box     [$inst getBBox]
  set name    [$inst getName]
  set lx      [expr {[$box xMin] / double($dbu)}]
  set pattern "^[regsub -all {[][\\.*+?^$(){}|]} $name {\\&}]\$"
  set grid    "slice_[regsub -all {[^0-9]} $name {}]"

  define_pdn_grid -macro -name $grid -instances [list $pattern] -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}

  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700 \
    -nets {VDD_GFX VSS}
  add_pdn_stripe -grid $grid -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 3.600 \
    -nets {VDD_GFX VSS}
  foreach offset $strap_offset {
    set supply_x [expr {fmod($bump_phase + $offset - $lx + 4 * $bump_pitch, $bump_pitch)}]
    set ground_x [expr {fmod($supply_x + $bump_pitch / 2, $bump_pitch)}]
    add_pdn_stripe -grid $grid -layer M9 -width $m9_width -pitch $bump_pitch -offset $supply_x \
      -nets {VDD_GFX}
    add_pdn_stripe -grid $grid -layer M9 -width $m9_width -pitch $bump_pitch -offset $ground_x \
      -nets {VSS}
  }

  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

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

# One M8 strap along the middle of the spine, in a gap of the spine's own
# M8 pattern, ties the VDD_GFX columns of all slices together.
set link_y   [expr {round(($core_ly + $link) * $dbu)}]
set half     [expr {round($m9_width / 2 * $dbu)}]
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
set reach  [expr {round($bump_pad / 2 * $dbu)}]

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
foreach {shift nets} [list 0.0 {VDD_GFX VDD_SOC} [expr {$bump_pitch / 2}] {VSS}] {
  for {set x [expr {$bump_phase + $shift}]} {$x < $die_ux} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_row + $shift}]} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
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
  puts $stream {[power]}
  foreach net_name {VDD_GFX VDD_SOC VSS} {
    puts $stream "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "],\n\]"
  }
  close $stream
}
