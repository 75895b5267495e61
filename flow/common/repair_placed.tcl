# =============================================================================
# repair_placed.tcl : setup repair once the cells are legal
# =============================================================================
# Runs at the end of detailed placement, so that the placed database already
# carries it. Hold waits for the clock tree.

set_dont_use $::env(DONT_USE_CELLS)

# Outputs wired straight over a block
# Each output that DIRECT_OUTPUTS names keeps its logic beside its register,
# and one buffer there drives the wire. Repair can place no repeater over a
# hardened block, and the chains it built led those wires round the block
# row. The nets are kept from later repair, which sizes their drivers
# instead.
if {[info exists ::env(DIRECT_OUTPUTS)] && $::env(DIRECT_OUTPUTS) ne ""} {
  set direct_ports [get_ports -filter "direction == output" $::env(DIRECT_OUTPUTS)]
  set repeaters {}
  foreach port $direct_ports {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    while {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      lappend repeaters $cell
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  if {[llength $repeaters]} {
    remove_buffers $repeaters
  }

  # One strong buffer beside each driver drives the wire over the blocks
  set port_buffers 0
  foreach port $direct_ports {
    insert_buffer -buffer_cell $::env(DIRECT_OUTPUT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name port_buffer
    incr port_buffers
  }
  set_dont_touch [get_nets -of_objects $direct_ports]
  puts "Direct outputs: [llength $direct_ports] ports, [llength $repeaters] repeaters removed, $port_buffers port buffers"
}

# Inputs wired straight over a block
# Each input that DIRECT_INPUTS names climbs over the slice row on one wire.
# Repair can place no repeater over a hardened block, so the chains that it
# built on these nets were legalized in a heap at the block row's edge, and
# their wires zigzagged there (run 021h: eleven buffers and 290 ps after
# client2_req_wdata[171], whose register stands above its pin). A single
# buffer at the middle of the loads left the port's driver a wire of up to
# 537 um, over the slew limit (run 022e). So the chain goes, one buffer takes
# the wire where it leaves the block row, straight above the pin, and the
# port net is kept from later repair. The buffer's own net lies in the open
# core, where repair buffers it.
if {[info exists ::env(DIRECT_INPUTS)] && $::env(DIRECT_INPUTS) ne ""} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set direct_inputs [get_ports -filter "direction == input" $::env(DIRECT_INPUTS)]
  set repeaters {}
  foreach port $direct_inputs {
    set net [get_nets -of_objects $port]
    while {1} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set cell [get_cells -of_objects $loads]
      if {![string match BUF* [get_property $cell ref_name]] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        break
      }
      lappend repeaters $cell
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  if {[llength $repeaters]} {
    remove_buffers $repeaters
  }

  # Block rows south and north of the die's middle
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set south_edge [[$block getDieArea] yMin]
  set north_edge [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $die_middle} {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    }
  }

  # One buffer where the wire leaves the block row
  set edge_gap [expr {round(1.0 * $dbu)}]
  set input_buffers 0
  foreach port $direct_inputs {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
    if {$y < $die_middle} {
      set y [expr {$south_edge + $edge_gap}]
    } else {
      set y [expr {$north_edge - $edge_gap}]
    }
    insert_buffer -buffer_cell $::env(DIRECT_INPUT_BUFFER) -net $net -buffer_name port_input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr input_buffers
  }
  set_dont_touch [get_nets -of_objects $direct_inputs]
  puts "Direct inputs: [llength $direct_inputs] ports, [llength $repeaters] repeaters removed, $input_buffers port buffers"

  # Buffer sites above the pins
  # Clamps and port registers fill the first rows above the block row, so
  # legalization stacked about 800 of these buffers at the top of the client
  # port bands, 35 um into the spine, and the router led many climbs sideways
  # on M6 to reach them (run 027f: 0.67 ns of slew at sign-off). Each buffer
  # takes the free site nearest its pin's column in the rows closest to the
  # block row, and holds it while the other cells are legalized around it.
  set port_buffers {}
  foreach inst [$block getInsts] {
    if {![string match port_input* [$inst getName]]} {
      continue
    }
    set bterms [[[$inst findITerm A] getNet] getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    lassign [[lindex $bterms 0] getFirstPinLocation] found x y
    lappend port_buffers [list $x $y $inst]
  }

  # A buffer inside a fenced region joins its group, or legalization would
  # push it out again
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }

  set buffer_reach [expr {round(8.0 * $dbu)}]
  set column_reach [expr {round(1.0 * $dbu)}]
  foreach side {south north} {
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$side eq "south" && [$box yMin] >= $south_edge && [$box yMin] < $south_edge + $buffer_reach} {
        lappend rows [list [expr {[$box yMin] - $south_edge}] $row]
      } elseif {$side eq "north" && [$box yMax] <= $north_edge && [$box yMax] > $north_edge - $buffer_reach} {
        lappend rows [list [expr {$north_edge - [$box yMax]}] $row]
      }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

    # Sites taken by fixed cells such as taps
    set taken [dict create]
    foreach row $rows {
      dict set taken $row [dict create]
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]
            || [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
          continue
        }
        set site  [[$row getSite] getWidth]
        set first [expr {([$box xMin] - [$row_box xMin]) / $site}]
        set last  [expr {([$box xMax] - [$row_box xMin] - 1) / $site}]
        set used  [dict get $taken $row]
        for {set index $first} {$index <= $last} {incr index} {
          dict set used $index 1
        }
        dict set taken $row $used
      }
    }

    set placed 0
    foreach entry [lsort -integer -index 0 $port_buffers] {
      lassign $entry pin_x pin_y inst
      if {($side eq "south") != ($pin_y < $die_middle)} {
        continue
      }
      set width     [[$inst getMaster] getWidth]
      set site_found 0
      foreach row $rows {
        set row_box [$row getBBox]
        set site    [[$row getSite] getWidth]
        set sites   [expr {$width / $site}]
        set count   [expr {[$row_box dx] / $site}]
        set centre  [expr {round(double($pin_x - $width / 2 - [$row_box xMin]) / $site)}]
        set used    [dict get $taken $row]
        for {set step 0} {$step * $site <= $column_reach && !$site_found} {incr step} {
          foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
            if {$first < 0 || $first + $sites > $count} {
              continue
            }
            set free 1
            for {set index $first} {$index < $first + $sites} {incr index} {
              if {[dict exists $used $index]} {
                set free 0
                break
              }
            }
            if {!$free} {
              continue
            }
            for {set index $first} {$index < $first + $sites} {incr index} {
              dict set used $index 1
            }
            dict set taken $row $used
            set lx [expr {[$row_box xMin] + $first * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $lx [$row_box yMin]
            $inst setPlacementStatus FIRM
            set centre_x [expr {$lx + $width / 2}]
            set centre_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
            foreach fence $fences {
              lassign $fence fence_lx fence_ly fence_ux fence_uy group
              if {$centre_x > $fence_lx && $centre_x < $fence_ux && $centre_y > $fence_ly
                  && $centre_y < $fence_uy && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
              }
            }
            set site_found 1
            break
          }
        }
        if {$site_found} {
          break
        }
      }
      incr placed $site_found
    }
    if {$placed} {
      puts "Direct inputs: $placed buffers in the [llength $rows] rows at the $side block row"
    }
  }
  detailed_placement
  foreach entry $port_buffers {
    [lindex $entry 2] setPlacementStatus PLACED
  }

  # Slew and load of the buffers' nets
  # Every other net is held for this repair. Over the whole design it put
  # weak buffers on the request broadcast, which timing repair had sized.
  set buffer_nets {}
  foreach inst [$block getInsts] {
    if {[string match port_input* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set buffer_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $buffer_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Buffer trees of the ports that case analysis hides from repair
if {[info exists ::env(PORT_TREE_PORTS)]} {
  source $::env(PORT_TREES_TCL)
}

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
