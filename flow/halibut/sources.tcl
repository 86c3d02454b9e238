# Supply feed points at both ends of every TopMetal2 strap

# The chip's rails meet the top at its west and east edges, so each strap is
# fed 5 um inside the die at either end. The list is written in the form
# that the sign-off configuration takes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set west [expr {[$die xMin] / double($dbu) + 5.0}]
set east [expr {[$die xMax] / double($dbu) - 5.0}]

set report [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[$box getDX] < [$die dx] / 2} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $west $y] [format {["TopMetal2", %.2f, %.2f]} $east $y]
    }
  }
  puts $report "sources.$name = \[[join $points {, }]\]"
  utl::info FLW 950 "[llength $points] feed points on $name"
}
close $report
