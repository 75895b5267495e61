# =============================================================================
# fabric.sdc : budgets of the fabric link and the power manager
# =============================================================================

set fabric_inputs  [get_ports -filter "direction == input"  {fabric_* pm_*}]
set fabric_outputs [get_ports -filter "direction == output" {fabric_* pm_*}]
set fabric_outside [at_mean_arrival clk_fabric]

set_input_delay  {*}$fabric_outside -max 500 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0   $fabric_inputs
set_output_delay {*}$fabric_outside -max 500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0   $fabric_outputs
