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

# The top has one domain of its own; VDD_GFX rides in it as a secondary
# supply, so that its straps can be drawn over the slices.
set_voltage_domain -name CORE -power VDD_SOC -ground VSS -secondary_power VDD_GFX

# -----------------------------------------------------------------------------
# Bump columns
# -----------------------------------------------------------------------------

# Each rail has bumps at a 50 um pitch, supply and ground staggered by half
# a pitch. A supply column stands 15 um east of the slice rows and a supply
# row 25 um off the spine's middle, so that the supply pads over the east
# column and the spine clear the slices. Three M9 straps of 3.4 um run
# under the 16 um pad of each column, 2.8 um apart. The grid generator
# leaves out a strap that comes much closer to its neighbour: at 2 um it
# dropped the middle strap of every column, and with it the VDD_GFX
# passage through the spine.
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
set strap_offset {-6.2 0.0 6.2}
set m9_width     3.4

# The spine's M8 straps leave a gap centred 11.7 um above the core edge and
# every 10.8 um above that; the VDD_GFX link takes the one nearest the middle.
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
# channels stay with the spine's grid. pdngen reads instance names as
# regular expressions, so each name is quoted. M8 carries straps at twice
# the spine's density over the slices, 5.4 um a net, because a slice draws
# about 6 W/mm2 at 1.25 times peak power and the path from the bumps to its
# M6 pins sets the drop. M7 does the same over the north row and the outer
# columns of the south row. Over the south row's middle columns it keeps
# the spine's 10.8 um, because the client pins under them and their wires
# climb over those slices on M7, and at 5.4 um the pins crowded the edge to
# three times its capacity at global routing.
set south_x {}
foreach inst $slices {
  if {[$inst getOrient] eq "MX"} {
    lappend south_x [[$inst getBBox] xMin]
  }
}
set south_first [tcl::mathfunc::min {*}$south_x]
set south_last  [tcl::mathfunc::max {*}$south_x]

foreach inst $slices {
  set box     [$inst getBBox]
  set name    [$inst getName]
  set lx      [expr {[$box xMin] / double($dbu)}]
  set pattern "^[regsub -all {[][\\.*+?^$(){}|]} $name {\\&}]\$"
  set grid    "slice_[regsub -all {[^0-9]} $name {}]"

  define_pdn_grid -macro -name $grid -instances [list $pattern] -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}

  set m7_pitch 5.4
  if {[$inst getOrient] eq "MX" && [$box xMin] != $south_first && [$box xMin] != $south_last} {
    set m7_pitch 10.8
  }

  # The drop analysis draws each M6 pin's current at the pin's middle, on
  # the slice's centre line, so the M7 straps stand in VDD_GFX and VSS pairs
  # with one pair astride that line. With the straps 2.7 um off it, the M6
  # between them and the line gave most of the drop (run 027f: 3.55% on
  # VDD_GFX; 2.48% with the pairs by the router's analysis, run 028).
  set m7_centre [expr {[$box dx] / 2.0 / $dbu}]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.156 \
    -pitch $m7_pitch -offset [expr {fmod($m7_centre - 0.35, $m7_pitch)}] -nets {VDD_GFX VSS}
  add_pdn_stripe -grid $grid -layer M8 -width 1.700 -spacing 1.000 -pitch  5.4 -offset 3.600 \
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
