# Pins placed from a table of a released abstract

proc place_pins_from_table {table} {
  set block [ord::get_db_block]
  set places [dict create]
  set file [open $table]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    dict set places $name [list $layer $x $y $width $height]
  }
  close $file

  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $places $name]} {
      utl::error FLW 911 "port $name has no place in $table"
    }
    lassign [dict get $places $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict unset places $name
    incr placed
  }
  if {[dict size $places] > 0} {
    utl::error FLW 912 "$table places pins that the netlist lacks: [dict keys $places]"
  }
  utl::info FLW 913 "$placed pins placed from $table"

  # Fixed, so that the flow's pin step at placement leaves them
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}
