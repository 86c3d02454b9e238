# Routes only the nets that a metal change listed, in a scratch session
#
# Every other signal net becomes a special net with its own wires as fixed
# shapes, so the router can neither move it nor see it as work. The router
# otherwise also reroutes neighbours and the clock tree's wires, and the
# flat hold margin could not take a moved clock arrival. Nets with a
# non-default rule (the clock trunks) stay routed nets under dont_touch
# instead, because the router keeps a rule's spacing from routed nets that
# carry it but only the default spacing from special wiring. The session starts
# from the DEF, since the database of the full flow carries settings that
# the router would act on. Its routed nets are spliced back into the DEF of
# the change by scripts/eco_splice.py.

set out $::env(ECO_DIR)
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $out/edited.def
set block [ord::get_db_block]

set changed {}
set file [open $out/changed_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend changed $line
  }
}
close $file

# Held nets
set held 0
set held_nets {}
set ruled 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setDoNotTouch 1
    incr ruled
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
utl::info FLW 811 "$held nets held with their wires, $ruled ruled nets kept as routed, [llength $changed] to route"

# Routing in Metal2 to Metal4, with Metal1 for pin access
# Via4 and above keep release 2.2's masks.
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.3
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose

# The router routes anew every net with wire above its top layer, dont_touch
# or not, so Metal5 stays in reach of the trunks and the changed nets alone
# are kept to Metal4.
set_net_routing -layers Metal2-Metal4 [lmap name $changed {$block findNet $name}]
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

check_antennas -report_file $out/antenna.rpt

# Only the routed nets are taken from this DEF. A held wire narrower than its
# layer cannot be written as a special path, so the held shapes go first.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out/routed_changed.def
