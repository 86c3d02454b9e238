# Picture of a level from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and regions over the grid's top layers only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Cells named by PICTURE_HIGHLIGHT (a pattern), such as the pass-through stages,
# stand out in the first highlight colour over the cells, with the signal
# wiring left out
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

# Offscreen there is no view to fit, so the die is given as the area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution [expr {[$die dx] / double($dbu) / 2000.0}] $::env(LAYOUT_PNG)
