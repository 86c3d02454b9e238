# Setup repair in scan shift, on the global route
#
# The flow repairs the functional constraints alone. In shift the reset ports
# reach the ring registers through the scan-mode bypass, a path that
# functional timing never sees, so its buffering was left to slew repair and
# ring_rst_n missed its 20 ns bound by 0.04 ns. This stage reads the shift
# constraints and repairs setup to SHIFT_SETUP_MARGIN before detailed routing.

source [file join [file dirname [info script]] stage_report.tcl]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_ODB)

# port budgets from the propagated tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
# Only stronger cells: sizing down, buffer removal and pin swaps would spend
# functional slack that this mode does not see. New buffers went in a chain of
# 25 on ring_rst_n at the spine's edge, since the channel that its wire
# crosses takes no cells, and took 1.5 ns from the shift path they were for.
repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves \
  -skip_placing_again -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -verbose
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_stage shift $::env(SHIFT_REPORT)

write_db $::env(SHIFT_ODB)
