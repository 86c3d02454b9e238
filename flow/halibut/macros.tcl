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

# Row stores on either side of the channel's axis, pins towards it, so the
# gather and stream sit between them
set spine_left [dict get $slots spine_left]
set spine_right [dict get $slots spine_right]
set channel_bottom [dict get $slots channel_bottom]
set channel_top [dict get $slots channel_top]
set axis [expr {($channel_bottom + $channel_top) / 2}]

set stores [indexed_instances $block RM_IHPSG13_1P_256x64_*]
if {[llength $stores] != 2} {
  utl::error FLW 942 "expected two row stores, found [llength $stores]"
}
set store_master [[lindex $stores 0] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_x [on_grid [expr {($spine_left + $spine_right - $store_width) / 2}] 0.48]
set store_top [on_grid [expr {$axis + $::env(STORE_GAP)}] 0.42]
set store_bottom [on_grid [expr {$axis - $::env(STORE_GAP) - $store_height}] 0.42]
place [lindex $stores 0] $store_x $store_top R0
place [lindex $stores 1] $store_x $store_bottom MX

# Channels and the corridors beside the row stores carry repeaters only
# Global placement reads a soft blockage as free room, so each also gets a
# density cap that keeps logic out before legalization.
set corridor_bottom $store_bottom
set corridor_top [expr {$store_top + $store_height}]
foreach lane [list \
    [list 0 $channel_bottom $spine_left $channel_top] \
    [list $spine_right $channel_bottom $die_width $channel_top] \
    [list $spine_left $corridor_bottom $store_x $corridor_top] \
    [list [expr {$store_x + $store_width}] $corridor_bottom $spine_right $corridor_top]] {
  create_blockage -soft -region $lane
  create_blockage -max_density 1 -region $lane
}
