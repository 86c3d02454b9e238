# Antenna diodes at the partitions' pins

# The partition's abstract cannot tell the top the whole of the metal and
# gates behind its pins, so a diode goes beside every partition input and
# beside every gate that a partition output drives.
source [file join [file dirname [info script]] .. place_util.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net place} {
  set name antenna_[incr ::partition_diodes]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set ::partition_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "converter"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [nearest_row_point $block [pin_center $iterm]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          add_diode $block $diode $net [nearest_row_point $block [pin_center $load]]
        }
      }
    }
  }
}
utl::info FLW 980 "$::partition_diodes antenna diodes at the partitions' pins"

global_connect
detailed_placement
