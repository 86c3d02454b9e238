# Routing demand (RUDY) of a placed level, as a CSV of bins

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::dump_heatmap RUDY $::env(RUDY_CSV)
