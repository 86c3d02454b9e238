# Figures after global routing and its repair
source [file join [file dirname [info script]] stage_report.tcl]
estimate_parasitics -global_routing
report_stage grt $::env(REPORTS_DIR)/stage_grt.rpt
