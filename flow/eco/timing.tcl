# Timing of an ECO stage on extracted wires, at both corners

source [file join [file dirname [info script]] .. stage_report.tcl]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# One extraction, read back for both corners, as the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORT).spef
read_spef $::env(ECO_REPORT).spef
report_stage $::env(ECO_STAGE) $::env(ECO_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators
