# A floorplan with two known faults, for testing the floorplan check

# Bank 2 is turned to R0, so its pins face the die edge, and one pin is
# moved from the east edge to the west edge.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

set bpin [lindex [[$block findBTerm band_go] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]

write_db $::env(CHECK_ODB)
