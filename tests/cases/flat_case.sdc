create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay -clock clk_core -max 200 [get_ports d]
set_input_delay -clock clk_core -min 50 [get_ports d]
set_output_delay -clock clk_core -max 200 [get_ports q]
set_output_delay -clock clk_core -min 0 [get_ports q]
