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
# in its own domain; it also forces the handshake outputs off at once. Its
# paths are bounded to one period of its clock, without a hold check.
set_max_delay 740  -ignore_clock_latency -from [get_ports rst_gpu_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports {rst_gpu_n rst_fabric_n}]
