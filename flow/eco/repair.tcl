# Repair of the ECO's nets on the global route: slew, capacitance, fanout,
# setup and hold

source [file join [file dirname [info script]] .. stage_report.tcl]
source [file join [file dirname [info script]] .. place_util.tcl]
source [file join [file dirname [info script]] eco_util.tcl]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DIR)/grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Only the cells that the ECO added and their nets may change. The start's
# cells and other nets stay as they are, since the estimates on the global
# route would have repair work on nets that meet their limits once extracted.
set added [dict create]
foreach name [split [string trim [read [open $::env(ECO_DIR)/added.txt]]] "\n"] {
  dict set added $name 1
}
set start_cells {}
set changed_nets [dict create]
foreach name [split [string trim [read [open $::env(ECO_DIR)/changed_nets.txt]]] "\n"] {
  dict set changed_nets [$block findNet $name] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [$iterm getNet] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets $net] && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 988 "repair: [dict size $changed_nets] nets that the ECO changed or reaches may change,\
  [llength $held_nets] others are held"

global_route -start_incremental
estimate_parasitics -global_routing
set before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# The clock tree and every start cell stay as they are, so the repairs
# neither move cells nor touch the tree.
repair_design
repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again

foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend repair_cells [$inst getName]
  }
}
write_lines $::env(ECO_DIR)/repair_added.txt [lsort $repair_cells]
utl::info FLW 989 "repair: [llength $repair_cells] cells added"
# Cells that the repair resized can need room too
place_new_cells $block [concat [dict keys $added] $repair_cells]
set rewired [take_off_wires [changed_nets $block $before]]
utl::info FLW 998 "global route: old wires taken off $rewired rewired nets"
global_route -end_incremental

estimate_parasitics -global_routing
report_stage repaired $::env(ECO_DIR)/repaired_timing.rpt
write_db $::env(ECO_DIR)/repaired.odb
