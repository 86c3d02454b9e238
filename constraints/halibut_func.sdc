# Halibut top level, functional mode

# Clocks
# The functional period of clk comes from the configuration: 10.0 ns for the
# 100 MHz grade and 8.0 ns for the 125 MHz grade, both on the one layout. The
# port budgets of the beam, pixel, pass-through and ring ports are the same
# absolute delays at both grades; the other ports and the bounds below follow
# the period.
if {![info exists ::env(CLK_PERIOD)]} {
    error "CLK_PERIOD must give the functional period of clk in ns (10.0 or 8.0)"
}
set period $::env(CLK_PERIOD)
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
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
# scan_mode is low in functional operation, so registers take their resets from the synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Beam port
set beam_inputs [get_ports {beam_valid beam_data* beam_index* beam_quad*}]
set_input_delay {*}$core -max 4.0 $beam_inputs
set_input_delay {*}$core -min 0.0 $beam_inputs
set_output_delay {*}$core -max 4.0 [get_ports beam_ready]
set_output_delay {*}$core -min 0.0 [get_ports beam_ready]

# Pixel port
set_input_delay {*}$core -max 5.0 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data* pix_first pix_last}]
set_output_delay {*}$core -max 5.0 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# Pass-through bus
set_input_delay {*}$core -max 5.0 [get_ports pt_in*]
set_input_delay {*}$core -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core -max 4.5 [get_ports pt_out*]
set_output_delay {*}$core -min 0.0 [get_ports pt_out*]
# The layout repairs the input's hold against -0.1 ns, not 0. Flat timing
# counts this budget from the mean arrival over every register, the
# partitions' included, about 60 ps before the top's own mean, and the first
# stage is clocked about 0.19 ns after it, so a margin that meets the top's own
# hold target kept only +0.015 ns flat. The sign-off reads the budget of 0.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -min -0.1 [get_ports pt_in*]
}

# Register ring
set_input_delay {*}$ring -max 20.0 [get_ports ring_in*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# Resets, test pins and scan chains at a quarter of their clock period
# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set quarter [expr {0.25 * $period}]
set core_quarter [get_ports [concat rst_n scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -max $quarter $core_quarter
set_input_delay {*}$core -min 0.0 $core_quarter
set_output_delay {*}$core -max $quarter [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set ring_quarter [get_ports {ring_rst_n scan_in[20]}]
set_input_delay {*}$ring -max 12.5 $ring_quarter
set_input_delay {*}$ring -min 0.0 $ring_quarter
set_output_delay {*}$ring -max 12.5 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[20]}]

# Reset assertion
# Both resets assert asynchronously and are released through two-flop synchronizers,
# so we bound them instead of timing them to an edge. A bound counts from the same
# origin as the port's input delay and leaves three quarters of the period after it
# for the wire to every synchronizer, including those inside the partitions, which
# take rst_n directly.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# removal against rst_n is left to its synchronizers
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n after its 12.5 ns budget, bounded alike
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 20.0
# removal against ring_rst_n is left to its synchronizer
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Requests and acknowledges cross through two-flop
# synchronizers, and the transfer copy and status snapshot they qualify are held for
# the whole handshake, which takes at least two cycles of the receiving clock.
# Bounding every crossing path to one core period keeps the data ahead of its request.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
# ring to core, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
# hold across the crossing has no meaning for asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
