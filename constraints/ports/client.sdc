# =============================================================================
# client.sdc : budgets of the four client ports
# =============================================================================

set client_inputs  [get_ports -filter "direction == input"  client*]
set client_outputs [get_ports -filter "direction == output" client*]
set gpu_outside    [at_mean_arrival clk_gpu]

set_input_delay  {*}$gpu_outside -max 300 $client_inputs
set_input_delay  {*}$gpu_outside -min 0   $client_inputs
set_output_delay {*}$gpu_outside -max 300 $client_outputs
set_output_delay {*}$gpu_outside -min 0   $client_outputs
