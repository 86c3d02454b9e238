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

# The pins are then spread evenly over the band in the order found. Left
# where the trial placement put them, a hundred of them crowded into 90 um,
# and the top's global route overflowed in front of them.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$bterm getName] \
    [[$box getTechLayer] getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
set pins [lsort -real -index 0 $pins]
set pitch [expr {($band_top - $band_bottom) / [llength $pins]}]
set slot 0
foreach pin $pins {
  lassign $pin y name layer width height x
  set y [expr {round(($band_bottom + ($slot + 0.5) * $pitch) / 0.42) * 0.42}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr slot
}

# Fixed, so that the flow's pin step at placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
