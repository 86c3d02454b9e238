# Memory branch, constraints again and repair over the tree

source [file join [file dirname [info script]] scan_util.tcl]
source [file join [file dirname [info script]] place_util.tcl]
source [file join [file dirname [info script]] early_clock.tcl]

# The tree step leaves port budgets on ideal clocks, so the constraints are
# read again over the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] spare_clock.tcl]

estimate_parasitics -placement
build_early_branch [ord::get_db_block]

# Repair must not size the spare flip-flops, which a metal change expects at
# drive 1; one on a long scan connection at the top was sized up for its load.
# Repair buffers such a net instead.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_sdfrbpq_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 979 "$spare_flops spare flip-flops kept from repair"

estimate_parasitics -placement
repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] stage_report.tcl]
estimate_parasitics -placement
report_stage cts $::env(REPORTS_DIR)/stage_cts.rpt
