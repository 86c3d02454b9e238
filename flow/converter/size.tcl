# Core size, and the netlist's utilization of it at the start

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

# Frozen outline
# The core keeps the size that release 1.0's netlist gave at 53%, since the top's
# floorplan is built around it. The netlist must still start within half a point of 53%.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set least_width [expr {2 * $bank_width + 2 * $::env(BANK_KEEPOUT)}]
set least_height [expr {2 * $bank_height + 4 * $::env(BANK_KEEPOUT) + 20 * $row_height}]
if {$core_width < $least_width || $core_height < $least_height} {
  utl::error FLW 901 "core of [format "%.1f x %.1f" $core_width $core_height] um is too small for the banks and a logic band"
}
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start - $::env(START_UTILIZATION)) > 0.5} {
  utl::error FLW 902 [format "the netlist starts at %.2f%% of the frozen core, outside 53%% +- 0.5" $start]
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
