# Top pins: beam and ring west, pixels east, at the channel's mouth
#
# The pins keep the places of release 1.1's abstract (pins.txt), where the chip's
# wiring meets them. Release 1.0's layout found them by pin placement in these
# regions: beam and ring pins west and pixel pins east, between the north and
# south partitions, and at the die's ends the low half of each pass-through bus
# in the west corridor column beside the row stores and the high half in the
# east one, with clk, rst_n and scan on the south edge beside pt_in.

source [file join [file dirname [info script]] .. pin_places.tcl]
place_pins_from_table [file join [file dirname [info script]] pins.txt]
