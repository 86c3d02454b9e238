# Top pins: beam and ring west, pixels east, at the channel's mouth

source [file join [file dirname [info script]] geometry.tcl]
set slots [partition_slots [ord::get_db_block]]
set channel_bottom [dict get $slots channel_bottom]
set channel_top [dict get $slots channel_top]

set_io_pin_constraint -pin_names [get_ports {beam_* ring_*}] -region left:${channel_bottom}-${channel_top}
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:${channel_bottom}-${channel_top}

# The pins at the die's ends pass the row stores in the corridor columns,
# the low half of each bus west and the high half east, as the pass-through
# stages stand
lassign [corridor_columns [ord::get_db_block]] west east
set width [llength [get_ports pt_in*]]
set low {}
set high {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit < $width / 2} {
    lappend low $bit
  } else {
    lappend high $bit
  }
}
set_io_pin_constraint -region bottom:[join $west -] \
  -pin_names [concat [lmap bit $low {get_ports "pt_in\[$bit\]"}] [get_ports {clk rst_n scan_*}]]
set_io_pin_constraint -region bottom:[join $east -] -pin_names [lmap bit $high {get_ports "pt_in\[$bit\]"}]
set_io_pin_constraint -region top:[join $west -] -pin_names [lmap bit $low {get_ports "pt_out\[$bit\]"}]
set_io_pin_constraint -region top:[join $east -] -pin_names [lmap bit $high {get_ports "pt_out\[$bit\]"}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Fixed, so that the flow's pin step at placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
