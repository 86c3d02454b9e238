# Port buffers restored after timing repair

# Setup repair may take out the buffer between a port and its logic, or
# rebuild it into the logic, and every port that switches needs a buffer of
# its own: at the top beam_valid and two beam_data bits were left on gates.
# Such a port gets a buffer at its pin again, on the global route that the
# repair left.
source [file join [file dirname [info script]] place_util.tcl]

proc is_port_stage {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
    || [string match sg13g2_antenna* $name] || [[$inst getMaster] getType] eq "BLOCK"}]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set clocks [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set restored {}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    if {![is_port_stage [$iterm getInst]]} {
      lappend bare $iterm
    }
  }
  if {[llength $bare] == 0} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set inner [odb::dbNet_create $block port_buffer_${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    foreach iterm [$net getITerms] {
      if {$iterm ne [$buffer findITerm A]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation {*}[nearest_row_point $block \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  $buffer setPlacementStatus PLACED
  lappend restored [$bterm getName]
}
detailed_placement
global_connect
global_route -end_incremental
utl::info FLW 977 "buffers restored at [llength $restored] ports: $restored"
