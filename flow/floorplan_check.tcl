# Floorplan and scan targets, held against a floorplanned or placed level

source [file join [file dirname [info script]] scan_util.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set ::failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      regexp {[0-9]+} [$inst getName] index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc repeater_output {inst} {
  return [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
}

proc port_ahead {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [repeater_output [$iterm getInst]]
      }
    }
  }
  return ""
}

# Pins: side of the die, span along it, layers
proc check_pins {block pattern side low high layers} {
  set die [$block getDieArea]
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $side {
          west {set on_side [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
          east {set on_side [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
          south {set on_side [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
          north {set on_side [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
        }
        if {!$on_side || [um $along] < $low || [um $along] > $high || $layer ni $layers} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  check "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count on the $side edge within [format %.1f-%.1f $low $high] um on [join $layers /], [llength $wrong] astray [lrange $wrong 0 4]"
}

# Rows and placed cells kept out of a band around each macro
proc check_keepout {block stage keepout} {
  set margin [expr {round($keepout * [$block getDbUnitsPerMicron]) - 10}]
  set intruders 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $margin}]
    set ly [expr {[$box yMin] - $margin}]
    set ux [expr {[$box xMax] + $margin}]
    set uy [expr {[$box yMax] + $margin}]
    if {$stage eq "floorplan"} {
      foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $ux && [$r xMax] > $lx && [$r yMin] < $uy && [$r yMax] > $ly} {
          incr intruders
        }
      }
    } else {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
          continue
        }
        set c [$inst getBBox]
        if {[$c xMin] < $ux && [$c xMax] > $lx && [$c yMin] < $uy && [$c yMax] > $ly} {
          incr intruders
        }
      }
    }
  }
  set what [expr {$stage eq "floorplan" ? "rows" : "cells"}]
  check "keep-out" [expr {$intruders == 0}] "$intruders $what within $keepout um of a macro"
}

proc check_soft_blockage {block name lx ly ux uy} {
  set dbu [$block getDbUnitsPerMicron]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= round($lx * $dbu) + 1 && [$box xMax] >= round($ux * $dbu) - 1
        && [$box yMin] <= round($ly * $dbu) + 1 && [$box yMax] >= round($uy * $dbu) - 1} {
      set covered 1
    }
  }
  check "soft blockage $name" $covered [format "%.1f %.1f %.1f %.1f um" $lx $ly $ux $uy]
}

# Flow settings that every level shares
check "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), Metal1 for pin access"
set high_signal {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
check "signal pin layers" [expr {[llength $high_signal] == 0}] "[llength $high_signal] signal pins above Metal5"

set supply_layer [expr {$level eq "converter" ? "TopMetal1" : "TopMetal2"}]
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq $supply_layer}] "VDD and VSS pins on $supply_layers"

# Every macro's supply pins meet the grid: vias onto its pin layer inside it
if {$stage eq "floorplan"} {
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin_layer [expr {[[$macro getMaster] getName] eq "converter" ? "TopMetal1" : "Metal4"}]
    set box [$macro getBBox]
    set counts {}
    foreach name {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
              || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
            continue
          }
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq $pin_layer} {
            incr vias
          }
        }
      }
      lappend counts $vias
    }
    check "grid on [$macro getName]" [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] \
      "[lindex $counts 0] VDD and [lindex $counts 1] VSS vias onto its $pin_layer pins"
  }
} else {
  foreach name {VDD VSS} {
    check "grid $name" [expr {![catch {check_power_grid -net $name} message]}] "all shapes and cells of $name joined"
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
check "scan flops" [expr {$plain == 0}] "$plain plain flops left"

# Partition
if {$level eq "converter"} {
  set banks [instances_of $block RM_IHPSG13_1P_1024x64_*]
  set keepout $::env(BANK_KEEPOUT)
  check "banks" [expr {[llength $banks] == 4}] "[llength $banks] banks"
  set north_bottom [um [$core yMax]]
  set south_top [um [$core yMin]]
  foreach bank $banks index {0 1 2 3} orientation {R0 R0 MX MX} {
    set box [$bank getBBox]
    set flush_y [expr {$index < 2 ? [near [um [$box yMax]] [um [$core yMax]] 1.0] : [near [um [$box yMin]] [um [$core yMin]] 1.0]}]
    set flush_x [expr {$index % 2 == 0 ? [near [um [$box xMin]] [um [$core xMin]] 1.0] : [near [um [$box xMax]] [um [$core xMax]] 1.0]}]
    check "bank $index" [expr {[$bank getOrient] eq $orientation && $flush_x && $flush_y}] \
      "[$bank getOrient] at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]], expected $orientation in its corner of the core"
    if {$index < 2} {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    } else {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
    }
  }

  if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    check "start utilization" [expr {$::env(START_UTILIZATION) == 53 && [near $utilization 53.0 0.5]}] \
      [format "%.2f%% of the core, target 53%%" $utilization]
    check "partition size" [expr {[near [um [$die dx]] 1700 170] && [near [um [$die dy]] 1650 165]}] \
      [format "%.1f x %.1f um, planned about 1700 x 1650" [um [$die dx]] [um [$die dy]]]
    check_pins $block * east [expr {$south_top + $keepout}] [expr {$north_bottom - $keepout}] {Metal3 Metal5}
    set west_edge [um [[[lindex $banks 0] getBBox] xMax]]
    set east_edge [um [[[lindex $banks 1] getBBox] xMin]]
    if {$east_edge - $west_edge < $::env(BANK_CHANNEL_BLOCKAGE)} {
      check_soft_blockage $block "north channel" $west_edge $north_bottom $east_edge [um [$core yMax]]
      check_soft_blockage $block "south channel" $west_edge [um [$core yMin]] $east_edge $south_top
    }
  }
  check_keepout $block $stage $keepout
}

# Top
if {$level eq "halibut"} {
  set partitions [instances_of $block converter]
  set stores [instances_of $block RM_IHPSG13_1P_256x64_*]
  check "partitions" [expr {[llength $partitions] == 4 && [llength $stores] == 2}] \
    "[llength $partitions] partitions, [llength $stores] row stores"
  check "die size" [expr {[near [um [$die dx]] 4440 25] && [near [um [$die dy]] 3380 338]}] \
    [format "%.1f x %.1f um, planned about 4440 x 3380" [um [$die dx]] [um [$die dy]]]

  foreach inst $partitions index {0 1 2 3} orientation {R0 MY R0 MY} {
    set box [$inst getBBox]
    set side_edge [expr {$index % 2 == 0 ? [um [$box xMin]] : [um [expr {[$die xMax] - [$box xMax]}]]}]
    set end_edge [expr {$index < 2 ? [um [expr {[$die yMax] - [$box yMax]}]] : [um [$box yMin]]}]
    check "partition $index" [expr {[$inst getOrient] eq $orientation && [near $side_edge 20 2] && [near $end_edge 20 2]}] \
      [format "%s, %.1f and %.1f um from the die edges, expected %s at 20 um" [$inst getOrient] $side_edge $end_edge $orientation]
  }
  set north [[lindex $partitions 0] getBBox]
  set south [[lindex $partitions 2] getBBox]
  set channel_bottom [um [$south yMax]]
  set channel_top [um [$north yMin]]
  set channel [expr {$channel_top - $channel_bottom}]
  check "channel" [expr {$channel > 0 && $channel <= 40.0}] [format "%.2f um between north and south partitions, at most 40" $channel]
  set spine_left [um [$north xMax]]
  set spine_right [um [[[lindex $partitions 1] getBBox] xMin]]
  set spine [expr {$spine_right - $spine_left}]
  check "spine" [near $spine 1130 50] [format "%.1f um wide, planned about 1130" $spine]

  # Signal pins of the partitions on one side of the channel
  proc pin_span {insts} {
    set low inf
    set high -inf
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set low [expr {min($low, [um [[$iterm getBBox] yMin]])}]
          set high [expr {max($high, [um [[$iterm getBBox] yMax]])}]
        }
      }
    }
    return [list $low $high]
  }
  set north_pins [pin_span [lrange $partitions 0 1]]
  set south_pins [pin_span [lrange $partitions 2 3]]
  foreach store $stores index {0 1} orientation {R0 MX} {
    set box [$store getBBox]
    set west [expr {[um [$box xMin]] - $spine_left}]
    set east [expr {$spine_right - [um [$box xMax]]}]
    set beyond [expr {$index == 0 ? [um [$box yMin]] >= [lindex $north_pins 1] : [um [$box yMax]] <= [lindex $south_pins 0]}]
    check "row store $index" [expr {[$store getOrient] eq $orientation && $west >= 150 && $east >= 150 && $beyond}] \
      [format "%s, corridors of %.1f and %.1f um, %s the partitions' pin band, expected %s, at least 150 and beyond" \
        [$store getOrient] $west $east [expr {$beyond ? "beyond" : "within"}] $orientation]
  }

  if {$stage eq "floorplan"} {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    check_pins $block beam_* west $channel_bottom $channel_top {Metal3 Metal5}
    check_pins $block ring_* west $channel_bottom $channel_top {Metal3 Metal5}
    check_pins $block pix_* east $channel_bottom $channel_top {Metal3 Metal5}
    foreach pattern {pt_in* clk rst_n scan_*} {
      check_pins $block $pattern south $spine_left $spine_right {Metal2 Metal4}
    }
    check_pins $block pt_out* north $spine_left $spine_right {Metal2 Metal4}
    check_soft_blockage $block "west channel" 0 $channel_bottom $spine_left $channel_top
    check_soft_blockage $block "east channel" $spine_right $channel_bottom $die_width $channel_top
    foreach store $stores index {0 1} {
      set box [$store getBBox]
      check_soft_blockage $block "west corridor $index" $spine_left [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]
      check_soft_blockage $block "east corridor $index" [um [$box xMax]] [um [$box yMin]] $spine_right [um [$box yMax]]
    }

    # TopMetal2 lines over 5 um wide need 5 um beside each other over 50 um
    set lines {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set close 0
    foreach a $lines {
      foreach b $lines {
        lassign $a ax1 ay1 ax2 ay2
        lassign $b bx1 by1 bx2 by2
        if {$a eq $b || [um [expr {min($ay2 - $ay1, $ax2 - $ax1)}]] <= 5 || $by1 < $ay2} {
          continue
        }
        set run [um [expr {min($ax2, $bx2) - max($ax1, $bx1)}]]
        if {$run > 50 && [um [expr {$by1 - $ay2}]] < 5} {
          incr close
        }
      }
    }
    check "TopMetal2 spacing" [expr {$close == 0}] "[llength $lines] lines, $close wide pairs closer than 5 um over 50 um"
  }
  check_keepout $block $stage $::env(MACRO_KEEPOUT)

  if {$stage eq "placed"} {
    set others 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$y > $channel_bottom && $y < $channel_top && ($x < $spine_left || $x > $spine_right)
          && [[$inst getMaster] getType] ne "BLOCK" && ![is_repeater $inst]} {
        incr others
      }
    }
    check "channel cells" [expr {$others == 0}] "$others cells other than repeaters in the channels"

    foreach pass {1 2} pattern {pt_in* pt_out*} {
      set heights {}
      foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
          continue
        }
        set port [expr {$pass == 1 ? [port_behind [[$inst findITerm D] getNet]] : [port_ahead [[$inst findITerm Q] getNet]]}]
        if {[string match $pattern $port]} {
          lappend heights [um [[$inst getBBox] yMin]]
        }
      }
      set mean [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / [llength $heights] : 0}]
      set target [expr {$pass * [um [$die dy]] / 3}]
      check "pass-through stage $pass" [expr {[llength $heights] > 0 && [near $mean $target [expr {0.08 * [um [$die dy]]}]]}] \
        [format "%d flops at %.0f um on average, aimed at %.0f um (%d/3 of the die)" [llength $heights] $mean $target $pass]
    }
  }
}

# Scan chains, traced from each scan_in bit to its scan_out bit
if {$stage eq "placed"} {
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set domain_of $inst [clock_root $inst]
    }
  }

  # Next flop on a chain (its SCD pin) or the scan output, across repeaters
  proc next_scan_pin {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          lappend queue [repeater_output [$iterm getInst]]
        }
      }
    }
    return {}
  }

  set unknown [unknown_after_reset $block]
  set expected [expr {$level eq "converter" ? "clk:4:0" : "clk:4:16 ring_clk:1:20"}]
  check "chain settings" [expr {$::env(SCAN_CHAINS) eq $expected}] "SCAN_CHAINS $::env(SCAN_CHAINS), planned $expected"
  set chained [dict create]
  foreach spec $expected {
    lassign [split $spec :] domain count first_bit
    set good 0
    for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
      set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set flops {}
      set end ""
      while {$net ne "NULL" && [llength $flops] < 100000} {
        set step [next_scan_pin $net]
        if {[lindex $step 0] ne "flop"} {
          set end [lindex $step 1]
          break
        }
        set flop [lindex $step 1]
        lappend flops $flop
        dict set chained $flop $bit
        set net [[$flop findITerm Q] getNet]
      }
      set domains [lsort -unique [lmap flop $flops {dict get $domain_of $flop}]]
      set tail [lindex $flops end]
      set last_ok [expr {[llength $flops] > 0 && [may_end_chain $tail $domain_of $unknown]}]
      set ok [expr {$end eq "scan_out\[$bit\]" && $domains eq $domain && $last_ok}]
      if {$last_ok} {
        set last "a flop known after reset"
      } elseif {[llength $flops] > 0 && [dict exists $unknown $tail]} {
        set last "a flop that can be unknown after reset"
      } else {
        set last "a possible synchronizer stage"
      }
      check "chain $bit" $ok "[llength $flops] flops on $domains, ends at '$end', last on $last"
      incr good $ok
    }
    check "chains on $domain" [expr {$good == $count}] "$good of $count"
  }
  set loose [expr {[dict size $domain_of] - [dict size $chained]}]
  check "every flop chained" [expr {$loose == 0}] "$loose of [dict size $domain_of] scan flops on no chain"

  if {$level eq "halibut"} {
    set wrong 0
    foreach inst [instances_of $block converter] {
      regexp {[0-9]+} [$inst getName] part
      for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $part + $chain}]
        set in_ok [expr {[port_behind [[$inst findITerm "scan_in\[$chain\]"] getNet]] eq "scan_in\[$bit\]"}]
        set out [next_scan_pin [[$inst findITerm "scan_out\[$chain\]"] getNet]]
        if {!$in_ok || $out ne [list port "scan_out\[$bit\]"]} {
          incr wrong
        }
      }
    }
    check "partition chains" [expr {$wrong == 0}] "$wrong of 16 partition chains not on their port bits"
  }

  # scan_en must reach every scan enable through a tree, not one net
  set enables 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {SCE}} {
        incr enables
      } elseif {[is_repeater $inst]} {
        lappend queue [repeater_output $inst]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  check "scan_en tree" [expr {$enables >= [dict size $domain_of] && $widest <= 16}] \
    "$enables scan enables reached, at most $widest loads on one net"
}

puts [expr {$::failures ? "FAIL $level $stage: $::failures misses" : "PASS $level $stage"}]
exit [expr {$::failures ? 1 : 0}]
