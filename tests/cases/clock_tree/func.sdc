# Constraints of the clock tree cases: the flat timing cases' clock, with a limit on its slew
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty 0.1 [all_clocks]
set_max_transition -clock_path 0.4 [all_clocks]
set_input_delay -clock clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock clk 1.0 [get_ports q]
set_load 0.01 [all_outputs]
