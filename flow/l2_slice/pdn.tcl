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

# Rails on M1 and M2, upright M5 straps and M6 straps as pins, all at a
# 5.4 um pitch (20 rows). With the slice fed at every M6 strap, the M5
# segments between straps carry the largest share of the 0.4% drop.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The SRAMs carry their supply on M4 bars across their width. M5 straps over
# each macro tie the bars to the M6 straps that pass above.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 2.7 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
