# Release 2.3 on release 2.2's routed top: STATUS.IGNORED in spare cells
#
# The flag is a spare flip-flop of the ring_clk group nearest the ring node.
# Its clock gate opens on a write to an address that is not writable (D is
# the write bit, so it sets) or on a read of STATUS (it clears), and the read
# returns the flag in place of bit 3 of the byte that leaves. The decode of
# the address takes gates of the next two groups. REVISION bit 0 moves to its
# tie-high partner. No cell is added, removed, resized or moved: only pins
# change nets, and the nets that change lose their wires for the router.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
file mkdir $out

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of release 2.2 by their RTL names
# Synthesis kept the register names and added its own suffix after a '$'. The
# tie cell on a register's unused reset takes the same name and a number.
proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0
        && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 801 "no register $name in the start database"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 802 "[$inst getName] $pin is not connected"
  }
  return $net
}

set position0 [register {u_ring_node.position[0]}]
set position1 [register {u_ring_node.position[1]}]
set execute [register {u_ring_node.execute}]
set write [register {u_ring_node.write}]
set ring_out3 [register {u_ring_node.ring_out[3]}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [register "u_ring_node.register_address\[$bit\]"]
}

# Taps
array set tap {}
set tap(p0) [pin_net $position0 Q]
set tap(p1) [pin_net $position1 Q]
set tap(execute) [pin_net $execute Q]
set tap(write) [pin_net $write Q]
for {set bit 0} {$bit < 8} {incr bit} {
  set tap(a$bit) [pin_net $address($bit) Q]
}
set tap(read_data3) [pin_net $ring_out3 D]

# Spare groups
# A group is named spare_<column>_<row>, and its cells <group>_<kind>_<k>.
array set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} [$inst getName] -> group cell]} {
    lappend members($group) $inst
    set spare_cell($group,$cell) $inst
  }
}

proc group_center {group} {
  set x 0
  set y 0
  foreach inst $::members($group) {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $::members($group)]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The flag's group: on ring_clk, nearest the ring node
set ring_root [clock_root [pin_net $execute CLK]]
set node_center [center $execute]
set flag_group ""
foreach group [lsort [array names members]] {
  set gate $spare_cell($group,slgcp_1_0)
  if {[clock_root [pin_net $gate CLK]] ne $ring_root} {
    continue
  }
  if {$flag_group eq "" || [distance [group_center $group] $node_center] < [distance [group_center $flag_group] $node_center]} {
    set flag_group $group
  }
}
if {$flag_group eq ""} {
  utl::error FLW 803 "no spare group on the ring clock"
}

# The decode's groups: the two others nearest the address register
set address_x 0
set address_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [center $address($bit)] cx cy
  incr address_x $cx
  incr address_y $cy
}
set address_center [list [expr {$address_x / 8}] [expr {$address_y / 8}]]
set ranked {}
foreach group [array names members] {
  if {$group ne $flag_group} {
    lappend ranked [list $group [distance [group_center $group] $address_center]]
  }
}
set ranked [lsort -integer -index 1 $ranked]
set status_group [lindex $ranked 0 0]
set writable_group [lindex $ranked 1 0]
utl::info FLW 804 "flag in $flag_group, status decode in $status_group, writable decode in $writable_group"

# The flag's reset must follow ring_rst_n alone, as the ring node's does
set flag $spare_cell($flag_group,sdfrbpq_1_0)
set flag_gate $spare_cell($flag_group,slgcp_1_0)
set tap(flag) [pin_net $flag Q]
set reset_note "RESET_B stays on [[pin_net $flag RESET_B] getName]"
if {[clock_root [pin_net $flag RESET_B]] ne [clock_root [pin_net $execute RESET_B]]} {
  set nearest ""
  foreach register [list $execute $write $position0 $position1 $ring_out3] {
    if {$nearest eq "" || [distance [center $register] [center $flag]] < [distance [center $nearest] [center $flag]]} {
      set nearest $register
    }
  }
  set reset_note "RESET_B moved from [[pin_net $flag RESET_B] getName] to [[pin_net $nearest RESET_B] getName]"
  set reset_move [list $flag RESET_B [[pin_net $nearest RESET_B] getName]]
}
utl::info FLW 805 $reset_note

# The change, gate by gate
# Each line: group, cell, output net, then input pin and the tap or new net it
# takes. The address decode gives "not 0x30" and "writable" (0x01 to 0x16 and
# 0x20 to 0x2F); the clock gate opens on an executed data byte of a write that
# is not writable or of a read of 0x30, and the flag loads the write bit.
set logic {
  status   nor2_2_0   ignored_a32_zero       {A a3 B a2}
  status   nor2_2_1   ignored_a10_zero       {A a1 B a0}
  status   nand2_2_0  ignored_nibble_set     {A ignored_a32_zero B ignored_a10_zero}
  status   nor3_2_0   ignored_status_page    {A a7 B a6 C ignored_nibble_set}
  status   nand3_1_0  ignored_not_status     {A a5 B a4 C ignored_status_page}
  writable nand3_1_0  ignored_not_seven      {A a2 B a1 C a0}
  writable nor2_2_0   ignored_a53_zero       {A a5 B a3}
  writable nand2_2_0  ignored_high_reserved  {A ignored_a53_zero B ignored_not_seven}
  writable nor2_2_1   ignored_id_address     {A a5 B ignored_nibble_set}
  writable mux2_2_0   ignored_low_reserved   {A0 ignored_id_address A1 ignored_high_reserved S a4}
  writable nor3_2_0   ignored_writable       {A a7 B a6 C ignored_low_reserved}
  flag     inv_2_0    ignored_p0_low         {A p0}
  flag     nand3_1_0  ignored_no_data        {A p1 B ignored_p0_low C execute}
  flag     mux2_2_0   ignored_keep           {A0 ignored_not_status A1 ignored_writable S write}
  flag     nor2_2_0   ignored_enable         {A ignored_no_data B ignored_keep}
  flag     nor3_2_0   ignored_status_read    {A ignored_no_data B write C ignored_not_status}
  flag     a21oi_2_0  ignored_read_bit3_low  {A1 flag A2 ignored_status_read B1 read_data3}
  flag     inv_2_1    ignored_read_bit3      {A ignored_read_bit3_low}
  flag     buf_4_0    ignored_write_delayed  {A write}
}

array set role_group [list status $status_group writable $writable_group flag $flag_group]
set changed {}
set used {}
set table {}

proc net_of {name} {
  if {[info exists ::tap($name)]} {
    return $::tap($name)
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}

# Moves a pin from its net to another, and marks both nets for routing
# Spares are dont_touch, and keep that flag once connected.
proc move_pin {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch false
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch false
    $iterm disconnect
  }
  $net setDoNotTouch false
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  lappend ::table [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

foreach {role cell output inputs} $logic {
  set group $role_group($role)
  set inst $spare_cell($group,$cell)
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      move_pin $inst [$mterm getName] [net_of $output]
    }
  }
  foreach {pin source} $inputs {
    move_pin $inst $pin [net_of $source]
  }
  lappend used [$inst getName]
}

# The flag's flip-flop and clock gate
move_pin $flag D [net_of ignored_write_delayed]
move_pin $flag_gate GATE [net_of ignored_enable]
if {[info exists reset_move]} {
  lassign $reset_move inst pin net_name
  move_pin $inst $pin [$block findNet $net_name]
}
move_pin $ring_out3 D [net_of ignored_read_bit3]
lappend used [$flag getName] [$flag_gate getName]

# REVISION bit 0 reads 1: its load moves to the tie-high partner
set revision_cell ""
set partner ""
foreach inst [$block getInsts] {
  if {[plain [$inst getName]] eq {u_registers.g_revision[0].u_bit/g_tie.u_cell}} {
    set revision_cell $inst
  }
  if {[$inst getName] eq "spare_revision_0"} {
    set partner $inst
  }
}
if {$revision_cell eq "" || $partner eq ""} {
  utl::error FLW 806 "REVISION bit 0 or its partner is missing"
}
if {[[$partner getMaster] getName] ne "sg13g2_tiehi"} {
  utl::error FLW 807 "the partner of REVISION bit 0 is not a tie-high"
}
set revision_net [pin_net $revision_cell L_LO]
foreach inst [list $revision_cell $partner] {
  set held($inst) [$inst isDoNotTouch]
  $inst setDoNotTouch false
}
$revision_net setDoNotTouch false
[$revision_cell findITerm L_LO] disconnect
[$partner findITerm L_HI] connect $revision_net
foreach inst [list $revision_cell $partner] {
  $inst setDoNotTouch $held($inst)
}
touch $revision_net
lappend table [list [$revision_cell getName] L_LO [$revision_net getName] -]
lappend table [list [$partner getName] L_HI - [$revision_net getName]]

# The changed nets lose their wires; the router gives them new ones
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered false
}

# Lists for the router, the constraints, the checks and the run record
set file [open $out/used_spares.txt w]
puts $file "# Spare cells that release 2.3 uses, written by flow/eco/spare_eco.tcl"
puts $file "# $reset_note"
foreach name [lsort $used] {
  puts $file $name
}
close $file

set file [open $out/changed_nets.txt w]
puts $file "# Nets that release 2.3 connects anew, written by flow/eco/spare_eco.tcl"
foreach name [lsort $changed] {
  puts $file $name
}
close $file

set file [open $out/mapping.txt w]
puts $file "# Connections that release 2.3 changes, written by flow/eco/spare_eco.tcl"
puts $file "# instance\tpin\tfrom net\tto net"
foreach row $table {
  puts $file [join $row "\t"]
}
close $file

utl::info FLW 808 "[llength $used] spares used, [llength $changed] nets to route"

write_db $out/edited.odb
write_def $out/edited.def
