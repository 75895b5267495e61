# =============================================================================
# parasitics.tcl : wire estimates with clock wires on M5
# =============================================================================
# The platform's clock estimate is 51 ohm/um, close to the thin lower layers,
# while the tree is routed on M4 to M6; M5 has 19 ohm/um. Estimating clock
# wires as M5 keeps the tree from being built for wires it does not get.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
