# =============================================================================
# scan_functional.sdc : scan data ports outside scan shift
# =============================================================================
# The mode file holds scan_en at 0 before this file is read.

set scan_data_inputs  [get_ports {scan_in_gpu* scan_in_fabric* scan_in_slice*}]
set scan_data_outputs [get_ports {scan_out_gpu* scan_out_fabric* scan_out_slice*}]

# Scan data ports
# With scan_en at 0 every flop takes its functional input, so a scan input
# reaches no register and a scan output only shows the state of the last
# flop of its chain, which nothing reads outside shift. Their setup is timed
# in scan_shift alone, at the shift clock; hold stays checked in every mode,
# so each port keeps its clock.
set_false_path -setup -from $scan_data_inputs
set_false_path -setup -to   $scan_data_outputs
