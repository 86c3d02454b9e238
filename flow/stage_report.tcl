# Figures of a stage, on the parasitics that the stage has loaded

# Hold repair names its buffers hold1, hold2 and so on
proc hold_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc report_stage {stage file} {
  set block [ord::get_db_block]
  lassign [hold_buffers $block] holds hold_area
  lassign [cell_figures $block] cells macros utilization
  set report [open $file w]
  puts $report "stage $stage"
  puts $report [format "setup_slow_ns %.3f" [worst_slack -max -corner slow]]
  puts $report [format "setup_fast_ns %.3f" [worst_slack -max -corner fast]]
  puts $report [format "tns_slow_ns %.3f" [total_negative_slack -max -corner slow]]
  puts $report [format "hold_slow_ns %.3f" [worst_slack -min -corner slow]]
  puts $report [format "hold_fast_ns %.3f" [worst_slack -min -corner fast]]
  puts $report [format "tns_hold_ns %.3f" [total_negative_slack -min]]
  puts $report [format "hold_buffers %d" $holds]
  puts $report [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $report [format "cell_area_um2 %.0f" $cells]
  puts $report [format "macro_area_um2 %.0f" $macros]
  puts $report [format "utilization_pct %.1f" $utilization]
  close $report
  tee -append -file $file {
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
  }
  tee -append -file $file {
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
  }
  tee -append -file $file {
    report_checks -path_delay min -corner slow -group_path_count 5 -format end
  }
  tee -append -file $file {
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}
