# =============================================================================
# gpu.sdc : GPU clock and its margins
# =============================================================================
# The mode file sets gpu_period in ps.

create_clock -name clk_gpu -period $gpu_period [get_ports clk_gpu]
set_clock_uncertainty -setup 22 [get_clocks clk_gpu]
set_clock_uncertainty -hold  8  [get_clocks clk_gpu]
