# =============================================================================
# pins.tcl : top ports by edge, grouped by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_uy  [expr {[$die yMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Slice columns of the south row, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
      [[$inst getBBox] yMax]]
  }
}
set south_ly [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 1}]]
set north_ly [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 1}]]
set south_uy [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 3}]]
set columns  [lsort -integer -index 0 [lsearch -all -inline -index 1 $slices $south_ly]]

set margin 2.0

# Ports in bus order, every bus under its name
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# The crossbar keeps its client registers in the middle of the spine and
# adds a register for the outer columns, so the clients enter under the two
# middle columns of the south row, in client order from west to east, half
# on either side of the middle channel. Each climbs to the spine on M7,
# which the slices leave free. Requests come first, then responses.
set clients {}
foreach port [get_ports client*_req_valid] {
  regexp {^client([0-9]+)_} [get_full_name $port] -> client
  lappend clients $client
}
set clients [lsort -integer $clients]
set middle  [expr {[llength $columns] / 2}]
set west    [lindex $columns [expr {$middle - 1}]]
set east    [lindex $columns $middle]
set half    [expr {[llength $clients] / 2}]

set placed {}
foreach client $clients {
  set column [expr {$client < $half ? $west : $east}]
  set share  [expr {$client < $half ? $client : $client - $half}]
  set count  [expr {$client < $half ? $half : [llength $clients] - $half}]
  set lx     [expr {[lindex $column 0] / double($dbu) + $margin}]
  set width  [expr {([lindex $column 2] - [lindex $column 0]) / double($dbu) - 2 * $margin}]
  set start  [expr {$lx + $width * $share / $count}]
  set end    [expr {$lx + $width * ($share + 1) / $count}]
  set names  [ordered_ports [list client${client}_req_* client${client}_rsp_*]]
  set_io_pin_constraint -pin_names $names -group -order -region [format "bottom:%.3f-%.3f" \
    $start $end]
  lappend placed {*}$names
}

# The GPU clock and reset enter in the middle channel of the south row.
set gap_lx [expr {[lindex $west 2] / double($dbu)}]
set gap_ux [expr {[lindex $east 0] / double($dbu)}]
set names  {clk_gpu rst_gpu_n}
set_io_pin_constraint -pin_names $names -group -order -region [format "bottom:%.3f-%.3f" \
  $gap_lx $gap_ux]
lappend placed {*}$names

# -----------------------------------------------------------------------------
# East edge
# -----------------------------------------------------------------------------

# Fabric channels from south to north, outgoing first, then the power
# manager and the fabric clock and reset, all south of the keep-out.
set names [ordered_ports {
  fabric_txreq_* fabric_txdat_* fabric_txrsp_*
  fabric_rxreq_* fabric_rxrsp_* fabric_rxdat_* fabric_rxsnp_*
  pm_* clk_fabric rst_fabric_n
}]
set east_uy [expr {$die_uy - $::env(KEEPOUT_SIZE) - $margin}]
set_io_pin_constraint -pin_names $names -group -order -region [format "right:%.3f-%.3f" \
  [expr {$core_ly + $margin}] $east_uy]
lappend placed {*}$names

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------

# Scan ports face the spine, the only stretch of the west edge with cells.
set names [ordered_ports {scan_en scan_mode scan_in_* scan_out_*}]
set_io_pin_constraint -pin_names $names -group -order -region [format "left:%.3f-%.3f" \
  [expr {$south_uy / double($dbu) + $margin}] [expr {$north_ly / double($dbu) - $margin}]]
lappend placed {*}$names

set all_ports [lmap port [get_ports *] {get_full_name $port}]
if {[llength [lsort -unique $placed]] != [llength $all_ports]} {
  error "pins: [expr {[llength $all_ports] - [llength [lsort -unique $placed]]}] ports have no edge"
}
