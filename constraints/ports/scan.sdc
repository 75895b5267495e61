# =============================================================================
# scan.sdc : budgets of the top's scan ports
# =============================================================================
# Chains stay in one clock domain. The scan enable and test mode reach flops
# of both clocks, so they carry a delay on each.

set gpu_outside    [at_mean_arrival clk_gpu]
set fabric_outside [at_mean_arrival clk_fabric]

set gpu_scan_inputs     [get_ports {scan_in_gpu* scan_in_slice*}]
set gpu_scan_outputs    [get_ports {scan_out_gpu* scan_out_slice*}]
set fabric_scan_inputs  [get_ports scan_in_fabric*]
set fabric_scan_outputs [get_ports scan_out_fabric*]
set scan_controls       [get_ports {scan_en scan_mode}]

set_input_delay  {*}$gpu_outside -max 300 [concat $gpu_scan_inputs $scan_controls]
set_input_delay  {*}$gpu_outside -min 0   [concat $gpu_scan_inputs $scan_controls]
set_input_delay  {*}$fabric_outside -max 300 $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -min 0   $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -max 300 -add_delay $scan_controls
set_input_delay  {*}$fabric_outside -min 0   -add_delay $scan_controls

set_output_delay {*}$gpu_outside -max 300 $gpu_scan_outputs
set_output_delay {*}$gpu_outside -min 0   $gpu_scan_outputs
set_output_delay {*}$fabric_outside -max 300 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0   $fabric_scan_outputs
