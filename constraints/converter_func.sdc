# Converter partition, functional mode

# Clock
# The functional period of clk comes from the configuration: 10.0 ns for the
# 100 MHz grade and 8.0 ns for the 125 MHz grade, both on the one layout.
if {![info exists ::env(CLK_PERIOD)]} {
    error "CLK_PERIOD must give the functional period of clk in ns (10.0 or 8.0)"
}
set period $::env(CLK_PERIOD)
create_clock -name clk -period $period [get_ports clk]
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
# Sign-off holds scan_en low in this mode. The layout leaves it free, so that the
# shift paths into scan data pins get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional operation, so scan data pins and clock gate test pins are idle
    set_case_analysis 0 [get_ports scan_en]
    # The spare flip-flops' clock gates are held off with scan_en, so after the reset
    # that starts functional operation the spares hold 0 and see no clock edge
    set spare_outputs [get_pins -quiet spare_*_sdfrbpq_1_*/Q]
    if {[llength $spare_outputs] > 0} {
        set_case_analysis 0 $spare_outputs
    }
}
# scan_mode is low in functional operation, so registers take their resets from the synchronizer
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every signal between the top and a partition is registered on both sides. The top's
# register sits in the spine beside the partition and ours next to the east-edge pins,
# so the inside of a port path is a pin buffer, a short wire and a setup time, or a
# clock-to-output time and an output buffer, about 1 ns at the slow corner. We keep
# 30% of the period inside (3.0 ns at 10 ns and 2.4 ns at 8 ns, 0.3 ns of it
# uncertainty) and leave 70% outside (7.0 ns and 5.6 ns) for the top's register,
# the wire across the channel and its repeaters.
set outside [expr {0.7 * $period}]

# Inputs from the top
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]

# Outputs to the top
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# Reset assertion
# rst_n asserts asynchronously and is released through our own two-flop synchronizer,
# so we bound it instead of timing it to an edge. The bound of one period keeps the
# 30% inside that every other port gets.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# removal against rst_n is left to the synchronizer
set_false_path -hold -from [get_ports rst_n]
