# =============================================================================
# pdn.tcl : slice power grid on M1 to M6
# =============================================================================
# The slice is fed from the top's M7 straps through its M6 straps, which are
# the block's supply pins. In the top these nets are VDD_GFX and VSS.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, upright M5 straps and M6 straps as pins. With the slice
# fed at every M6 strap, the drop lies in the rails, the M2 to M5 via stacks
# and the M5 runs. A rail that ends beside a macro halo is fed from one side
# only, and a large clock buffer there took 7.9 mV at a 5.4 um strap pitch
# against the 2.8 mV allowed, so M5 is at 1.35 um (5 rows) and M6 at 2.7 um.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -pitch 2.7  -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The SRAMs carry their supply on M4 bars across their width. M5 straps over
# each macro tie the bars to the M6 straps that pass above.

# Tags and register files
# These draw 7 to 9 times the power per area of a bank. Their straps are
# wide and dense, and a VDD and a VSS strap straddle the middle of each
# macro, where the drop analysis puts the macro's current on every bar. The
# tags are stacked 0.2 um apart, so their halo is kept to the sides: a 1 um
# halo above and below kept each tag's straps out of its neighbours' bands
# and left each tag on a single M6 strap of either net.
# Left to itself, pdngen joins a 0.216 um strap to a bar with a via whose
# M4 plate covers the whole crossing, 0.216 x 0.096 um. At four times the
# M4 width, that breaks the deck's M4.W.3 (no even multiple of the minimum
# width across the layer). Two of the kit's own M4-M5 cuts leave a plate
# one width tall, as on the banks' narrower straps. With those in place of
# the wide plate, the tags' static drop rose from 0.34% to 0.49% at a
# 1.35 um pitch (run 017c), so the straps stand twice as dense, which gave
# 0.32% (run 017d).
set dbu          [[ord::get_db_block] getDefUnits]
set dense_pitch  0.675
foreach master {fakeram7_64x28 fakeregfile_64x64} {
    set width  [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
    set offset [expr {fmod($width / 2.0 - $dense_pitch / 4.0, $dense_pitch)}]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {1.0 0.0}
    add_pdn_stripe -grid $master -layer M5 -width 0.216 -pitch $dense_pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5} -fixed_vias {VIA45} -max_columns 2
    add_pdn_connect -grid $master -layers {M5 M6}
}

# Banks
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 2.7 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
