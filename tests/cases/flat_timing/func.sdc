# Constraints of the flat timing cases: one 100 MHz clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty 0.1 [all_clocks]
set_input_delay -clock clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock clk 1.0 [get_ports q]
set_load 0.01 [all_outputs]
