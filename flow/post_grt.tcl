# Port buffers again, and figures after global routing and its repair
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}

source [file join [file dirname [info script]] stage_report.tcl]
estimate_parasitics -global_routing
report_stage grt $::env(REPORTS_DIR)/stage_grt.rpt
