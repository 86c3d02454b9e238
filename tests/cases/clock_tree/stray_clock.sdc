# Deliberate bad input for the clock check: a second clock on the data input,
# which reaches no register's clock pin
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name stray -period 10.0 [get_ports d]
set_clock_uncertainty 0.1 [all_clocks]
set_max_transition -clock_path 0.4 [all_clocks]
set_input_delay -clock clk 1.0 [get_ports rst_n]
set_output_delay -clock clk 1.0 [get_ports q]
set_load 0.01 [all_outputs]
