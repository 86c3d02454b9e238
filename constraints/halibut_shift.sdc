# Halibut top level, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
# scan_mode is held high in test, so the reset pins drive the registers directly
set_case_analysis 1 [get_ports scan_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[20]}]

# Functional ports at a quarter of the shift period
set core_inputs [get_ports {rst_n beam_valid beam_data* beam_index* beam_quad* pix_ready pt_in*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {beam_ready pix_valid pix_data* pix_first pix_last pt_out*}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 10.0 [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_rst_n ring_in*}]
set_output_delay {*}$ring -max 10.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# Reset assertion
# In test the reset pins reach every register directly and are held inactive while
# the chains shift. We bound them to 10 ns after their input delay, time enough for
# the reset trees, instead of timing them to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 20.0
# removal against rst_n is not exercised while shifting
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n, bounded alike
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 20.0
# removal against ring_rst_n is not exercised while shifting
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# No chain mixes the clocks, so the only paths between them are the functional
# synchronizer inputs, bounded as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10.0
# ring to core, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10.0
# hold across the crossing has no meaning for asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
