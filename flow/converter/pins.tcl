# Partition pins on the east edge, at the height of the logic band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set bank_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set bank_height [expr {max($bank_height, [[$inst getMaster] getHeight])}]
  }
}

set band_bottom [expr {([$core yMin] + $bank_height) / double($dbu) + 2 * $::env(BANK_KEEPOUT)}]
set band_top [expr {([$core yMax] - $bank_height) / double($dbu) - 2 * $::env(BANK_KEEPOUT)}]

set_io_pin_constraint -pin_names [get_ports *] -region right:${band_bottom}-${band_top}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Fixed, so that the flow's pin step at placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
