# Top pins: beam and ring west, pixels east, at the channel's mouth

source [file join [file dirname [info script]] geometry.tcl]
set slots [partition_slots [ord::get_db_block]]
set channel_bottom [dict get $slots channel_bottom]
set channel_top [dict get $slots channel_top]
set spine_left [dict get $slots spine_left]
set spine_right [dict get $slots spine_right]

set_io_pin_constraint -pin_names [get_ports {beam_* ring_*}] -region left:${channel_bottom}-${channel_top}
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:${channel_bottom}-${channel_top}
set_io_pin_constraint -pin_names [get_ports {pt_in* clk rst_n scan_*}] -region bottom:${spine_left}-${spine_right}
set_io_pin_constraint -pin_names [get_ports pt_out*] -region top:${spine_left}-${spine_right}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Fixed, so that the flow's pin step at placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
