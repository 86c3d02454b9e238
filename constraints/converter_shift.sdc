# Converter partition, scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Clock slew at every pin of the tree, which make check-clocks measures at each
# corner and mode on the final layout; the tree is built to it at the slow corner
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# scan_en is held high while the chains shift, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high in test, so the reset pin drives the registers directly
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, as at the top level
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 10.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Functional ports keep the share of the functional mode, 70% of the period outside
set outside 28.0
set functional_inputs [get_ports {rst_n part_id* cfg_* band_go seg_credit acc_valid acc_write acc_half
    acc_beam* acc_word* acc_data*}]
set_input_delay {*}$core -max $outside $functional_inputs
set_input_delay {*}$core -min 0.0 $functional_inputs
set functional_outputs [get_ports {run_tag seg_valid seg_data* seg_mask* seg_word* seg_row* seg_band_end
    acc_rvalid acc_rdata* ready}]
set_output_delay {*}$core -max $outside $functional_outputs
set_output_delay {*}$core -min 0.0 $functional_outputs

# Reset assertion
# In test the reset pin reaches every register directly and is held inactive while
# the chains shift. We bound it to 8 ns after its input delay, time enough for the
# reset tree, instead of timing it to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 36.0
# removal against rst_n is not exercised while shifting
set_false_path -hold -from [get_ports rst_n]
