# Figures on the extracted wires of the routed level
source [file join [file dirname [info script]] stage_report.tcl]
report_stage final $::env(REPORTS_DIR)/stage_final.rpt
