# =============================================================================
# siargao_l2.upf : power intent of the top and its slices
# =============================================================================

upf_version 2.1

set slices {0 1 2 3 4 5 6 7}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# VDD_GFX is switched off by the SoC's regulator, so the block holds no
# power switch.
create_supply_port VDD_SOC -direction in
create_supply_port VDD_GFX -direction in
create_supply_port VSS     -direction in

create_supply_net VDD_SOC
create_supply_net VDD_GFX
create_supply_net VSS

connect_supply_net VDD_SOC -ports VDD_SOC
connect_supply_net VDD_GFX -ports VDD_GFX
connect_supply_net VSS     -ports VSS

create_supply_set SS_SOC -function {power VDD_SOC} -function {ground VSS}
create_supply_set SS_GFX -function {power VDD_GFX} -function {ground VSS}

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

# Each slice is a domain of its own, because each has its own isolation
# enable. All eight share SS_GFX and are switched together.
create_power_domain PD_SOC -elements {.}
associate_supply_set SS_SOC -handle PD_SOC.primary

foreach slice $slices {
    create_power_domain PD_SLICE$slice -elements [list "g_slice\[$slice\].u_slice"]
    associate_supply_set SS_GFX -handle PD_SLICE$slice.primary
}

# -----------------------------------------------------------------------------
# Power states
# -----------------------------------------------------------------------------

# Both rails run at the same voltage, so no signal between the domains
# needs a level shifter.
add_power_state SS_SOC -supply \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}
add_power_state SS_GFX -supply \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

add_power_state PD_SOC -domain \
    -state RUN        {-logic_expr {SS_SOC == ON && SS_GFX == ON}} \
    -state SLICES_OFF {-logic_expr {SS_SOC == ON && SS_GFX == OFF}}

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------

# The clamps are instantiated in the RTL (l2_iso.v) in the top, beside each
# slice: AND cells for the outputs that rest at 0, and one OR cell for
# ctl_idle, which rests at 1 so that power-down sees an isolated slice as
# idle. The enable is iso_enable of u_power_ctl, one bit a slice, held at 0
# while scan_mode is 1.
foreach slice $slices {
    set enable "u_power_ctl/iso_enable\[$slice\]"

    set_isolation iso_slice$slice -domain PD_SLICE$slice -applies_to outputs \
        -clamp_value 0 -isolation_signal $enable -isolation_sense high -location parent
    set_isolation iso_slice$slice -domain PD_SLICE$slice -update -isolation_supply SS_SOC
    use_interface_cell clamp_and$slice -domain PD_SLICE$slice -strategy iso_slice$slice \
        -lib_cells {AND2x2_ASAP7_75t_R}

    set_isolation iso_idle$slice -domain PD_SLICE$slice \
        -elements [list "g_slice\[$slice\].u_slice/ctl_idle"] -applies_to outputs \
        -clamp_value 1 -isolation_signal $enable -isolation_sense high -location parent \
        -isolation_supply SS_SOC
    use_interface_cell clamp_or$slice -domain PD_SLICE$slice -strategy iso_idle$slice \
        -lib_cells {OR2x2_ASAP7_75t_R}
}

# -----------------------------------------------------------------------------
# Retention
# -----------------------------------------------------------------------------

# None. Power-down drains every dirty sector and buffer entry to the fabric
# first, and power-up resets the slices and invalidates every tag before
# isolation is released, so no slice state has to survive the off state.
