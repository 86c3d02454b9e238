# Timing after placement, at the slow corner

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "worst setup slack (slow): %.3f ns" [worst_slack -max -corner slow]]
puts $report [format "total negative slack (slow): %.3f ns" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack (fast): %.3f ns" [worst_slack -min -corner fast]]
close $report

tee -append -file $::env(REPORTS_DIR)/3_place_timing.rpt {report_design_area}
tee -append -file $::env(REPORTS_DIR)/3_place_timing.rpt {
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage placed $::env(REPORTS_DIR)/stage_place.rpt
