# =============================================================================
# fabric.sdc : fabric clock and its margins
# =============================================================================
# The mode file sets fabric_period in ps.

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]
