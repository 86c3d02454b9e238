# Picture of a metal change: the rerouted nets over the cells around them

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set file [open $::env(ECO_NETS)]
foreach name [split [read $file] "\n"] {
  if {$name ne "" && ![string match "#*" $name]} {
    select -type Net -name $name -highlight 0
  }
}
close $file

save_image -area $::env(PICTURE_AREA) -resolution 0.6 $::env(LAYOUT_PNG)
