# =============================================================================
# routed_repair.tcl : rounds of repair on the routed top, by laypnr
# =============================================================================
# Sourced by the top's routed repair stage (flow/siargao_l2/eco.tcl) through
# ROUTED_REPAIR_TCL, after the stage's own repair has been routed and before
# fill. laypnr's repair_routed_timing extracts, first routes late long nets
# again on faster layers, repairs setup, hold, slew and load, routes and
# extracts again, and undoes each round that does not gain. -all_gains keeps
# any round that gains; -rounds bounds them. Margins are the stage's.

repair_routed_timing -rounds 6 -all_gains \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
