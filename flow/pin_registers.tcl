# Registers in front of memory output pins, after global placement
#
# A register whose D is the only load of a memory output pin is moved to the
# row point nearest that pin, so that the read data reach it over a few
# microns; detailed placement then legalizes it beside its neighbours. The
# memories are those whose master matches PIN_REGISTER_MACROS, the pins those
# that match PIN_REGISTER_PINS. Left to global placement, the bank read
# registers spread along the bank's strip toward the radial filter, and a
# read bit ran up to 300 um, past the pin's load limit, so that repair put a
# buffer of 0.26 ns into the bank read, the slowest path of the partition.
# The net is then kept from repair, which otherwise put a pair of inverters of
# 0.23 ns on it, and a larger load on the pin, to mend the same path.

proc pin_register {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
    return NULL
  }
  return $inst
}

proc place_pin_registers {block} {
  set moved 0
  set distance 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match $::env(PIN_REGISTER_MACROS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
          || ![string match $::env(PIN_REGISTER_PINS) [[$iterm getMTerm] getName]]} {
        continue
      }
      set register [pin_register [$iterm getNet]]
      if {$register eq "NULL" || [$register isFixed]} {
        continue
      }
      # out of any placement region, which detailed placement would return it to
      set group [$register getGroup]
      if {$group ne "NULL"} {
        $group removeInst $register
      }
      lassign [pin_center $iterm] pin_x pin_y
      lassign [$register getLocation] old_x old_y
      lassign [nearest_row_point $block [list $pin_x $pin_y]] x y
      set x [expr {$x - [[$register getMaster] getWidth] / 2}]
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      [$iterm getNet] setDoNotTouch 1
      set distance [expr {$distance + (abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
      incr moved
    }
  }
  utl::info FLW 935 [format "%d registers moved in front of memory output pins, %.0f um on average, their nets kept from repair" \
    $moved [expr {$moved ? $distance / $moved : 0.0}]]
}

place_pin_registers [ord::get_db_block]
