# Early clock branch for the memories

# The memories' hold times on address, data and mask are about 1 ns at the
# slow corner, and their reads take most of the cycle. So their clock pins are
# taken off the tree before it is built and fed afterwards from a branch of
# their own, which reaches them EARLY_CLOCK_LEAD ahead of the mean late
# arrival at a set of registers: with EARLY_CLOCK_AGAINST = readers those that
# capture the memory's read data, whose setup the lead serves, and otherwise
# those that drive the memory's inputs.

proc early_clock_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $::env(EARLY_CLOCK_MACROS) [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc detach_memory_clocks {block} {
  set ::early_clock_pins {}
  foreach inst [early_clock_macros $block] {
    set iterm [$inst findITerm $::env(EARLY_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::early_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  utl::info FLW 970 "[llength $::early_clock_pins] memory clock pins off the tree"
}

# A netlist may not give a cell and a net one name, so the buffer's output
# net takes the suffix _clk
proc new_clock_buffer {block master name location input} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Registers on a memory's side of the logic next to it, as clock pin names:
# with direction "in" those that drive its inputs, through the cells that
# drive each net, and with "out" those that capture its outputs, through the
# cells that each net loads
proc memory_registers {inst direction} {
  set clocks {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $::env(EARLY_CLOCK_PIN)} {
      continue
    }
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen $net 1
    if {$direction eq "in"} {
      set driver [driver_of $net]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    } else {
      set cells {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend cells [$load getInst]
        }
      }
    }
    foreach cell $cells {
      if {[string match sg13g2_*df* [[$cell getMaster] getName]]} {
        dict set clocks [$cell getName]/CLK 1
      } elseif {[[$cell getMaster] getType] ne "BLOCK"} {
        foreach next [$cell getITerms] {
          if {[$next getNet] ne "NULL" && ($direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal])} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $clocks]
}

# The registers that a memory's lead is measured against
proc lead_registers {inst} {
  if {[info exists ::env(EARLY_CLOCK_AGAINST)] && $::env(EARLY_CLOCK_AGAINST) eq "readers"} {
    return [memory_registers $inst out]
  }
  return [memory_registers $inst in]
}

proc late_arrival {pin_name} {
  return [sta::time_sta_ui [[get_pins $pin_name] arrival rise max]]
}

proc mean_late_arrival {pin_names} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [late_arrival $name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Nets of the clock that the branch may start from: the source net and the
# outputs of the tree's buffers, each with its late arrival and a place
proc clock_taps {block root_net} {
  set core [$block getCoreArea]
  set inset [expr {10 * [$block getDbUnitsPerMicron]}]
  if {[llength [$root_net getBTerms]] > 0} {
    set box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
    set arrival 0.0
  } else {
    set box [[driver_of $root_net] getBBox]
    set arrival [late_arrival [[[driver_of $root_net] getInst] getName]/[[[driver_of $root_net] getMTerm] getName]]
  }
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inset)}]
  set taps [list [list $root_net $arrival $x $y]]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [late_arrival [$inst getName]/X] $x $y]
  }
  return $taps
}

# Each memory gets a buffer at a tap of the tree and one at its clock pin,
# which meet no other load: a shared trunk across the partition cost 0.1 ns.
# The tap is the nearest net of the tree that arrives 0.3 to 0.6 ns before
# the memory is due, or the source net if none does. At the top, whose
# registers are clocked late to meet the partitions' own trees, a branch
# from the source needed 16 delay buffers. Delay buffers go in front of the
# memory's own buffer while each brings the lead closer to the target.
proc build_early_branch {block} {
  if {![info exists ::early_clock_pins] || [llength $::early_clock_pins] == 0} {
    return
  }
  set lead $::env(EARLY_CLOCK_LEAD)
  set tolerance 0.05
  set root_net [$block findNet [lindex $::early_clock_pins 0 1]]
  set taps [clock_taps $block $root_net]
  set branch_cells {}

  set index 0
  foreach entry $::early_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm $::env(EARLY_CLOCK_PIN)]
    set drivers [lead_registers $inst]
    if {[llength $drivers] == 0} {
      utl::warn FLW 971 "$inst_name: no registers to lead"
      incr index
      continue
    }
    set due [expr {[mean_late_arrival $drivers] - $lead}]
    lassign [pin_center $clock_pin] pin_x pin_y
    set tap [lindex $taps 0]
    set nearest inf
    foreach candidate $taps {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$arrival <= $due - 0.3 && $arrival >= $due - 0.6 && $distance < $nearest} {
        set tap $candidate
        set nearest $distance
      }
    }
    lassign $tap tap_net arrival tap_x tap_y

    set place [nearest_row_point $block [list $pin_x $pin_y]]
    set root [new_clock_buffer $block sg13g2_buf_8 early_clock_root_$index \
      [nearest_row_point $block [list $tap_x $tap_y]] $tap_net]
    set leaf [new_clock_buffer $block sg13g2_buf_8 early_clock_$index $place [[$root findITerm X] getNet]]
    $clock_pin connect [[$leaf findITerm X] getNet]
    lappend branch_cells $root $leaf
    estimate_parasitics -placement
    set pin_name $inst_name/$::env(EARLY_CLOCK_PIN)
    set gap [expr {[mean_late_arrival $drivers] - [late_arrival $pin_name]}]

    # A far memory can come out short of the lead, and then the source net
    # is tried too
    lassign [lindex $taps 0] source_net source_arrival source_x source_y
    if {$gap < $lead - $tolerance && $tap_net ne $source_net} {
      set input [$root findITerm A]
      $input disconnect
      $input connect $source_net
      $root setLocation {*}[nearest_row_point $block [list $source_x $source_y]]
      estimate_parasitics -placement
      set next [expr {[mean_late_arrival $drivers] - [late_arrival $pin_name]}]
      if {abs($next - $lead) < abs($gap - $lead)} {
        lassign [list $next $source_net $source_arrival] gap tap_net arrival
      } else {
        $input disconnect
        $input connect $tap_net
        $root setLocation {*}[nearest_row_point $block [list $tap_x $tap_y]]
        estimate_parasitics -placement
      }
    }
    utl::info FLW 974 [format "%s: branch from %s, which arrives at %.3f ns, %.3f ns before it is due" \
      $inst_name [$tap_net getName] $arrival [expr {$due - $arrival}]]

    set delays 0
    while {$gap > $lead + $tolerance && $delays < 16} {
      set input [[$leaf findITerm A] getNet]
      set delay [new_clock_buffer $block sg13g2_buf_4 early_clock_${index}_delay_$delays $place $input]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[$delay findITerm X] getNet]
      estimate_parasitics -placement
      set next [expr {[mean_late_arrival $drivers] - [late_arrival $pin_name]}]

      # A buffer that overshoots further than the gap it closes comes out
      if {abs($next - $lead) >= abs($gap - $lead)} {
        set output [[$delay findITerm X] getNet]
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $input
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      lappend branch_cells $delay
      incr delays
      set gap $next
    }
    utl::info FLW 972 [format "%s: clocked %.3f ns ahead of its %d %s, %d delay buffers" \
      $inst_name $gap [llength $drivers] [expr {[info exists ::env(EARLY_CLOCK_AGAINST)] \
      && $::env(EARLY_CLOCK_AGAINST) eq "readers" ? "read registers" : "driving registers"}] $delays]
    if {$gap < $lead - $tolerance} {
      utl::warn FLW 973 [format "%s leads by %.3f ns only, aimed at %.3f" $inst_name $gap $lead]
    }
    incr index
  }

  # Repair must neither size nor remove the branch. Its nets above the
  # memory's own buffer are trunks and take the tree's non-default rule.
  set rules [$block getNonDefaultRules]
  set trunks 0
  foreach inst $branch_cells {
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm X] getNet]
    set_dont_touch [get_nets [$net getName]]
    if {[llength $rules] > 0 && ![regexp {^early_clock_[0-9]+$} [$inst getName]]} {
      $net setNonDefaultRule [lindex $rules 0]
      incr trunks
    }
  }
  if {[llength $rules] > 0} {
    utl::info FLW 978 "$trunks branch nets take the rule [[lindex $rules 0] getName]"
  }
}
