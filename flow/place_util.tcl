# Places for cells added next to pins

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest point in a row, for a cell in front of a pin inside a keep-out
proc nearest_row_point {block point} {
  lassign $point x y
  set inset [expr {10 * [$block getDbUnitsPerMicron]}]
  set best {}
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $inset)}]
    set row_y [$box yMin]
    set here [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best [list $row_x $row_y]
    }
  }
  return $best
}
