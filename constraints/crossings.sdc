# =============================================================================
# crossings.sdc : paths between the GPU and fabric clocks
# =============================================================================

# Clock crossings
# Levels cross through two-flop synchronizers and FIFO words through Gray
# pointers, and a word is read only after its pointer has crossed. Each path
# is held to one GPU period, so that the bits of a pointer land within one
# cycle of each other; hold has no meaning between the unrelated clocks.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_gpu] -to [get_clocks clk_fabric]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_gpu]
set_false_path -hold -from [get_clocks clk_gpu] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_gpu]

# Reset pins
# Each raw reset is asserted at any time and released through a synchronizer
# in its own domain. Its paths into the domain are bounded to one period of
# its clock, without a hold check.
set_max_delay 740  -ignore_clock_latency -from [get_ports rst_gpu_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports {rst_gpu_n rst_fabric_n}]

# Reset pins to handshake outputs
# Each pin also forces its interface's handshake outputs inactive at once,
# because the synchronized reset takes two edges (fabric) or three (GPU) to
# reach the registers and a transfer accepted meanwhile would be lost. The
# pin falls at any point of a cycle, so the force has no edge to meet. It is
# bounded to two periods of its clock, the port's output budget included,
# which holds the handshakes off at the far side of the port before the
# registers take the reset.
set gpu_handshakes    [get_ports {client*_req_ready client*_rsp_valid}]
set fabric_handshakes [get_ports -filter "direction == output" {fabric_*_flitv fabric_*_lcrdv}]
set_max_delay [expr {2 * $gpu_period}]    -ignore_clock_latency -from [get_ports rst_gpu_n]    -to $gpu_handshakes
set_max_delay [expr {2 * $fabric_period}] -ignore_clock_latency -from [get_ports rst_fabric_n] -to $fabric_handshakes
