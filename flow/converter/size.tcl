# Core size from the netlist's area at the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Scan twins of the plain flops, which replace them after the floorplan
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbpq_2}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set bank_width 0.0
set bank_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    set bank_width [expr {max($bank_width, double([$master getWidth]) / $dbu)}]
    set bank_height [expr {max($bank_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Aspect from the plan, widened where two banks and the channel need more
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set least_width [expr {2 * $bank_width + 2 * $::env(BANK_KEEPOUT)}]
if {$core_width < $least_width} {
  set core_width $least_width
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set least_height [expr {2 * $bank_height + 4 * $::env(BANK_KEEPOUT) + 20 * $row_height}]
if {$core_height < $least_height} {
  utl::error FLW 901 "core of [format %.1f $core_height] um is too low for two banks and a logic band"
}

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]

puts [format "Core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of banks: %.2f%% at the start" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
