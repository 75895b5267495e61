# =============================================================================
# top_environment.sdc : drivers and loads at the top's ports
# =============================================================================
# Every load is set here, ahead of the first budget, because the budgets time
# the design to find the mean clock arrival.

# Drivers
# The clients, the fabric and the power manager drive through buffers of
# four times the smallest drive; the clocks arrive the same way.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# About 50 um of wire and a buffer input beyond each pin.
set_load 10 [all_outputs]
