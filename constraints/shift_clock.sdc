# Scan shift clock, 100 MHz

create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
