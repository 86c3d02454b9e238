# Top grid: TopMetal2 over the whole die onto the partitions' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slots [partition_slots $block]
set channel_axis [expr {([dict get $slots channel_bottom] + [dict get $slots channel_top]) / 2}]

# TopMetal2 pitch and width
# Straps 10 um wide stay 20 um apart, well over the 5 um that the kit asks
# of such wide lines. The offset, which places a strap's centre line, puts
# one VDD and one VSS strap over the channel between the partitions, whose
# repeaters have no other feed.
set strap_width 10.0
set strap_pitch 60.0
set core_bottom [expr {[$core yMin] / double($dbu)}]
set strap_offset [expr {fmod($channel_axis - $strap_pitch / 4 - $core_bottom + 10 * $strap_pitch, $strap_pitch)}]

# Core
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER -extend_to_boundary
# The stack from the rails to each strap is kept to four cuts across. At
# the strap's full width it closed 12 of every 62 vertical tracks on Metal2
# and Metal4, and the global route overflowed beside the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Row stores, as the banks in the partitions
define_pdn_grid -name store -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid store -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}

# Partitions, joined only where TopMetal2 crosses their pins
define_pdn_grid -name partition -macro -cells {converter} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
