# =============================================================================
# slice.sdc : slice port budgets, drivers and loads
# =============================================================================
# Every slice output is a register. The top's arbitration register drives the
# request bus into the slice's request buffer, and each output crosses a
# clamp and the crossbar before the next register in the spine.

set slice_inputs  [get_ports -filter "direction == input"  {req_* rsp_* mem_* fill_* ack_* ctl_* rst_n}]
set slice_outputs [get_ports -filter "direction == output" {req_* rsp_* mem_* fill_* ack_* ctl_*}]
set scan_inputs   [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs  [get_ports scan_out*]

# Drivers and loads
# Inputs, the clock among them, come from spine buffers; outputs see a clamp
# input and about 20 um of spine wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk_gpu] $slice_inputs $scan_inputs]
set_load 5 [concat $slice_outputs $scan_outputs]

# Budgets against the mean clock arrival
# The inputs get 240 ps of the period outside and the slice keeps the rest.
# The top's registers that drive slice inputs stand beside the slice.
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival clk_gpu]

set_input_delay  {*}$gpu_outside -max 240 [concat $slice_inputs $scan_inputs]
set_input_delay  {*}$gpu_outside -min 0   [concat $slice_inputs $scan_inputs]
set_output_delay {*}$gpu_outside -max 440 [concat $slice_outputs $scan_outputs]
set_output_delay {*}$gpu_outside -min 0   [concat $slice_outputs $scan_outputs]
