# =============================================================================
# port_trees.tcl : buffer trees of the scan control ports
# =============================================================================
# scan_en and scan_mode are held by case analysis in every mode that times
# them, so neither timing nor design-rule repair buffers their nets. Each
# gets a tree here instead: its loads are split in halves along the longer
# side until a group is small and short enough for one buffer, the buffers'
# inputs are grouped again with wider limits until one group is left, and
# the port drives that. A wire longer than 100 um gets repeaters along it,
# and no buffer stands on a hardened block.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Level limits: loads a buffer, group width in um, buffer cell. The last
# line serves every level above the ones before it.
set tree_levels {
  {32   40 BUFx4_ASAP7_75t_R}
  { 8  100 BUFx8_ASAP7_75t_R}
  { 6 2000 BUFx12_ASAP7_75t_R}
}
set repeater_cell BUFx8_ASAP7_75t_R
set repeater_span [expr {round(100.0 * $dbu)}]

# Blocks that buffers must clear, grown by a margin
set margin  [expr {round(3.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Groups of at most count points, each no wider than span in x and y
proc split_points {points count span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
            [split_points [lrange $sorted $half end] $count $span]]
}

# A point inside a block moves to the block's nearest side
proc clear_blocks {x y blocked core} {
  foreach box $blocked {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                   [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
      set inside {}
      foreach move $moves {
        lassign $move distance move_x move_y
        if {$move_x >= [$core xMin] && $move_x <= [$core xMax]
            && $move_y >= [$core yMin] && $move_y <= [$core yMax]} {
          lappend inside $move
        }
      }
      lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
    }
  }
  return [list $x $y]
}

# A load that lies farther than span from its driver hangs on a chain of
# repeaters spread evenly between them
proc connect_load {block net driver_x driver_y load master span name blocked core} {
  lassign $load x y iterm
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set count    [expr {int(ceil(double($distance) / $span)) - 1}]
  set feed     $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [place_buffer $block $master "${name}_$index" \
      [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
      [expr {round($driver_y + ($y - $driver_y) * $fraction)}] $blocked $core]
    set next [odb::dbNet_create $block "${name}_${index}_net"]
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $next
    set feed $next
  }
  $iterm disconnect
  $iterm connect $feed
  return $count
}

proc place_buffer {block master name x y blocked core} {
  lassign [clear_blocks $x $y $blocked $core] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set tech_db  [ord::get_db]
set repeater [$tech_db findMaster $repeater_cell]
foreach port_name $::env(PORT_TREE_PORTS) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port trees: no port $port_name"
  }

  set net [$bterm getNet]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set root_x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set root_y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]

  # Buffers that synthesis or earlier repair put on the net go first
  set dead_buffers {}
  set dead_nets    {}
  set leaves  {}
  set removed 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        lappend dead_buffers $inst
      } else {
        lappend leaves $iterm
      }
    }
    if {$current ne $net} {
      lappend dead_nets $current
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst [lsort -unique $dead_buffers] {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach dead [lsort -unique $dead_nets] {
    odb::dbNet_destroy $dead
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set sinks [llength $loads]

  set level     0
  set buffers   0
  set repeaters 0
  while {[llength $loads] > 1 || $level == 0} {
    lassign [lindex $tree_levels [expr {min($level, [llength $tree_levels] - 1)}]] count span cell
    set groups [split_points $loads $count [expr {round($span * $dbu)}]]
    set master [$tech_db findMaster $cell]
    set next   {}
    set index  0
    foreach group $groups {
      if {[llength $group] == 1 && [llength $groups] > 1} {
        lappend next [lindex $group 0]
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set name   "${port_name}_tree_${level}_${index}"
      set buffer [place_buffer $block $master $name $x $y $blocked $core]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lassign [$buffer getLocation] buffer_x buffer_y
      set load_index 0
      foreach point $group {
        incr repeaters [connect_load $block $output $buffer_x $buffer_y $point $repeater \
          $repeater_span "${name}_repeater_$load_index" $blocked $core]
        incr load_index
      }
      lappend next [list $buffer_x $buffer_y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }

  # The port or its input buffer drives the last buffer
  incr repeaters [connect_load $block $net $root_x $root_y [lindex $loads 0] $repeater \
    $repeater_span "${port_name}_tree_root_repeater" $blocked $core]
  puts "Port trees: $port_name drives $sinks loads through $buffers buffers in $level levels and $repeaters repeaters, in place of $removed buffers"
}

global_connect
detailed_placement
