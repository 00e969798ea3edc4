# The AXI4-Lite clock is never created, so the slave's registers have no clock
# and its ports no budget.
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]
