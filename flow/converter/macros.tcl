# Beam banks on the north and south edges, pins facing the logic band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Banks in order of their index, which is the first number in the name
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]]} {
    regexp {[0-9]+} [$inst getName] index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} {
  utl::error FLW 902 "expected four banks, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Banks 0 and 1 north (R0, pins at their south edge), 2 and 3 south (MX)
set west_x [on_grid $core_lx 0.48]
set east_x [on_grid [expr {$core_ux - $bank_width}] 0.48]
set north_y [on_grid [expr {$core_uy - $bank_height}] 0.42]
set south_y [expr {ceil($core_ly / 0.42 - 1e-6) * 0.42}]
set places [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]

foreach bank $banks place $places {
  lassign $place x y orientation
  set inst [lindex $bank 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Channels between the banks of one edge, for repeaters only
# Global placement reads a soft blockage as free room, so each channel also
# gets a density cap that keeps logic out before legalization.
set channel_lx [expr {$west_x + $bank_width}]
set channel_ux $east_x
if {$channel_ux - $channel_lx < $::env(BANK_CHANNEL_BLOCKAGE)} {
  set keepout $::env(BANK_KEEPOUT)
  foreach channel [list [list $channel_lx [expr {$north_y - $keepout}] $channel_ux $core_uy] \
      [list $channel_lx $core_ly $channel_ux [expr {$south_y + $bank_height + $keepout}]]] {
    create_blockage -soft -region $channel
    create_blockage -max_density 1 -region $channel
  }
}
