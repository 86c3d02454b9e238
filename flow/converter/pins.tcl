# Partition pins on the east edge, at the height of the logic band
#
# The pins keep the places of release 1.1's abstract (pins.txt), since the top's
# floorplan, its port registers and its routes are built around them. They were
# found there by a trial placement and then spread evenly over the band, with
# Metal3 and Metal5 alternating.

source [file join [file dirname [info script]] .. pin_places.tcl]
place_pins_from_table [file join [file dirname [info script]] pins.txt]
