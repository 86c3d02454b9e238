# Partition places on the die, shared by the pin and macro steps

# Partitions stand on the track grid (0.48 um across, 0.42 um up), so that
# their pins meet the top's tracks. The channel is rounded down, never up.
proc partition_slots {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set master [[ord::get_db] findMaster converter]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set edge $::env(PARTITION_EDGE)

  set west_x [expr {ceil($edge / 0.48 - 1e-6) * 0.48}]
  set east_x [expr {floor(($die_width - $edge - $width) / 0.48 + 1e-6) * 0.48}]
  set south_y [expr {ceil($edge / 0.42 - 1e-6) * 0.42}]
  set north_y [expr {floor(($die_height - $edge - $height) / 0.42 + 1e-6) * 0.42}]
  return [dict create width $width height $height \
    west_x $west_x east_x $east_x south_y $south_y north_y $north_y \
    spine_left [expr {$west_x + $width}] spine_right $east_x \
    channel_bottom [expr {$south_y + $height}] channel_top $north_y]
}

# Corridor columns beside the row stores, which stand centred in the spine
proc corridor_columns {block} {
  set slots [partition_slots $block]
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
  set store_width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
  set spine_left [dict get $slots spine_left]
  set spine_right [dict get $slots spine_right]
  set store_x [expr {floor(($spine_left + $spine_right - $store_width) / 2 / 0.48 + 1e-6) * 0.48}]
  return [list [list $spine_left $store_x] [list [expr {$store_x + $store_width}] $spine_right]]
}
