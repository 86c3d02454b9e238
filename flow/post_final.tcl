# Figures on the extracted wires of the routed level
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_util.tcl]
report_stage final $::env(REPORTS_DIR)/stage_final.rpt

# Hold at the spare flip-flops' scan inputs
# The spares are clocked behind their group's gate, one gate delay after
# the registers around them, so their scan inputs are the hold case to read.
set worst inf
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![is_scan_flop $inst]} {
    continue
  }
  set worst [expr {min($worst, [get_property [get_pins [$inst getName]/SCD] slack_min])}]
  set net [[$inst findITerm SCD] getNet]
  for {set driver [driver_of $net]} {$driver ne "NULL" && [is_repeater [$driver getInst]]} {set driver [driver_of $net]} {
    if {[regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
      incr holds
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$worst ne "inf"} {
  set report [open $::env(REPORTS_DIR)/stage_final.rpt a]
  puts $report [format "spare_scan_hold_ns %.3f" $worst]
  puts $report [format "spare_scan_hold_buffers %d" $holds]
  close $report
}
