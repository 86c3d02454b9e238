# Die from the partitions, the spine and the channel

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [$db findMaster converter]
if {$partition eq "NULL"} {
  utl::error FLW 940 "no view of the converter partition"
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Two partitions and the spine across, two partitions and the channel up
set edge $::env(PARTITION_EDGE)
set die_width [expr {2 * $edge + 2 * $partition_width + $::env(SPINE_WIDTH)}]
set die_height [expr {2 * $edge + 2 * $partition_height + $::env(CHANNEL_WIDTH)}]

set margin_x [expr {ceil($::env(CORE_MARGIN) / 0.48) * 0.48}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / 3.78) * 3.78}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "Die %.2f x %.2f um around partitions of %.2f x %.2f um" \
  $die_width $die_height $partition_width $partition_height]
