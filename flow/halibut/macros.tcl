# Partitions two by two beside the spine, row stores in the spine

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set slots [partition_slots $block]

proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Instances of one master in the order of the first number in their names
proc indexed_instances {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      regexp {[0-9]+} [$inst getName] index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Partitions: 0 north-west, 1 north-east, 2 south-west, 3 south-east. The
# eastern ones are mirrored so that every partition's pins face the spine.
set partitions [indexed_instances $block converter]
if {[llength $partitions] != 4} {
  utl::error FLW 941 "expected four partitions, found [llength $partitions]"
}
set west_x [dict get $slots west_x]
set east_x [dict get $slots east_x]
set south_y [dict get $slots south_y]
set north_y [dict get $slots north_y]
foreach inst $partitions place [list \
    [list $west_x $north_y R0] [list $east_x $north_y MY] \
    [list $west_x $south_y R0] [list $east_x $south_y MY]] {
  place $inst {*}$place
}

# Row stores beyond the partitions' pin bands, pins towards the middle of
# the spine. Between the bands the spine's logic then meets every partition
# interface without passing a row store, and only the pass-through bus and
# the pins at the die's ends cross the stores' bands.
set spine_left [dict get $slots spine_left]
set spine_right [dict get $slots spine_right]
set channel_bottom [dict get $slots channel_bottom]
set channel_top [dict get $slots channel_top]

proc pin_band {inst} {
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  return [list $low $high]
}
set north_band_top -inf
set south_band_bottom inf
foreach inst $partitions index {0 1 2 3} {
  lassign [pin_band $inst] low high
  if {$index < 2} {
    set north_band_top [expr {max($north_band_top, $high / double($dbu))}]
  } else {
    set south_band_bottom [expr {min($south_band_bottom, $low / double($dbu))}]
  }
}

set stores [indexed_instances $block RM_IHPSG13_1P_256x64_*]
if {[llength $stores] != 2} {
  utl::error FLW 942 "expected two row stores, found [llength $stores]"
}
set store_master [[lindex $stores 0] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_x [lindex [corridor_columns $block] 0 1]
set clearance [expr {$::env(STORE_CLEARANCE) + $::env(MACRO_KEEPOUT)}]
set store_top [expr {ceil(($north_band_top + $clearance) / 0.42) * 0.42}]
set store_bottom [on_grid [expr {$south_band_bottom - $clearance - $store_height}] 0.42]
place [lindex $stores 0] $store_x $store_top R0
place [lindex $stores 1] $store_x $store_bottom MX

# Channels and the corridors beside the row stores carry repeaters only
# Global placement reads a soft blockage as free room, so each also gets a
# density cap that keeps logic out before legalization.
set lanes [list \
  [list 0 $channel_bottom $spine_left $channel_top] \
  [list $spine_right $channel_bottom $die_width $channel_top]]
foreach y [list $store_bottom $store_top] {
  lappend lanes [list $spine_left $y $store_x [expr {$y + $store_height}]] \
    [list [expr {$store_x + $store_width}] $y $spine_right [expr {$y + $store_height}]]
}
foreach lane $lanes {
  create_blockage -soft -region $lane
  create_blockage -max_density 1 -region $lane
}
