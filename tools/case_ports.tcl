# =============================================================================
# case_ports.tcl : design-rule repair including case-analysis port nets
# =============================================================================
# Sourced by the placement repair through CASE_PORT_REPAIR. Without
# -case_ports the repair leaves the nets of ports under set_case_analysis
# with all their loads (RSZ-9702), such as scan_en and scan_mode under the
# flow's functional constraints.

repair_design -case_ports
