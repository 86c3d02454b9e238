# Die size, and the revision's tie cells

source [file join [file dirname [info script]] size.tcl]

# The floorplan's tie repair replaces every tie cell by one at each load,
# named after it, which would leave no named cell for a metal change to
# rewire. The revision's tie cells are kept as synthesis wrote them.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [string match *g_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  utl::error FLW 975 "$revision_ties revision tie cells, not 8"
}
