# Scan chains stitched by location, one clock domain at a time

source [file join [file dirname [info script]] scan_util.tcl]
source [file join [file dirname [info script]] place_util.tcl]

# Registers move to memory output pins and spare flip-flops join the chains
# before the chains are stitched by location
if {[info exists ::env(PIN_REGISTER_MACROS)]} {
  source [file join [file dirname [info script]] pin_registers.tcl]
}
if {[info exists ::env(SPARE_GRID)]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tie cells and repeaters left with no load once a scan output is taken
# off its tie
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![is_repeater $inst] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect $net
}

# Every scan port meets a buffer at its pin. The port buffers of the flow
# are in place before the chains exist, and repair would take these out
# again where they cost setup slack.
proc port_buffer {block bterm name input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation {*}[nearest_row_point $block \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
}

proc buffered_input {block name bit} {
  set net [odb::dbNet_create $block scan_in_buffered_$bit]
  port_buffer $block [$block findBTerm $name] scan_in_buffer_$bit [port_net $block $name] $net
  return $net
}

proc buffered_output {block name bit net} {
  set output [odb::dbNet_create $block scan_out_buffered_$bit]
  port_buffer $block [$block findBTerm $name] scan_out_buffer_$bit $net $output
  drive_port $block $name $output
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock domain
set domain_of [dict create]
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set domain [clock_root $inst]
    dict set domain_of $inst $domain
    dict lappend flops_of $domain $inst
  }
}

set unknown [unknown_after_reset $block]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain domain flops "last flop"]

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain count first_bit
  if {![dict exists $flops_of $domain]} {
    utl::error FLW 931 "no scan flops on clock $domain"
  }
  set flops [dict get $flops_of $domain]

  # Snake over stripes as high as the flops' mean spacing times two
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
  set stripe [expr {max(10.0 * $dbu, min(100.0 * $dbu, 2.0 * sqrt($area / [llength $flops])))}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr {int($y / $stripe)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]

    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {[may_end_chain [lindex $members $index] $domain_of $unknown]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 932 "chain $chain of $domain has no flop known after reset that may end it"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    set bit [expr {$first_bit + $chain}]
    set previous [buffered_input $block "scan_in\[$bit\]" $bit]
    foreach flop $members {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $block [$flop findITerm Q] "[$flop getName]__q"]
    }
    buffered_output $block "scan_out\[$bit\]" $bit $previous
    puts $report [format "%-6d %-10s %7d  %s" $bit $domain [llength $members] [$tail getName]]
  }
}

# Chains of the hardened blocks, chain c of block p on port bit p * count + c
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach spec $::env(SCAN_BLOCKS) {
    lassign [split $spec :] block_master count
    set blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $block_master} {
        lappend blocks $inst
      }
    }
    foreach inst $blocks {
      regexp {[0-9]+} [$inst getName] part
      for {set chain 0} {$chain < $count} {incr chain} {
        set bit [expr {$part * $count + $chain}]
        set scan_in [$inst findITerm "scan_in\[$chain\]"]
        set old [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect [buffered_input $block "scan_in\[$bit\]" $bit]
        if {$old ne "NULL"} {
          remove_unloaded $old
        }
        set scan_out [$inst findITerm "scan_out\[$chain\]"]
        buffered_output $block "scan_out\[$bit\]" $bit \
          [output_net $block $scan_out "[$inst getName]__scan_out_$chain"]
        puts $report [format "%-6d %-10s %7s  %s" $bit $block_master - [$inst getName]]
      }
    }
  }
}
close $report

# Scan enable tree
# Repair strings buffers along a net this wide one after another, so the
# scan enables are clustered by place, eight to a buffer, level by level.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# $prefix names the tree's buffers and nets
proc buffer_tree {block net prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  while {[llength $sinks] > 8} {
    set next {}
    set index 0
    foreach group [split_groups $sinks 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_${level}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${prefix}_tree_${level}_$index]
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set sinks $next
    incr level
  }
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $level
}

set levels [buffer_tree $block [[$block findBTerm scan_en] getNet] scan_en]
global_connect
utl::info FLW 933 "scan enable tree of $levels levels"

# Reset trees
# The same holds for a synchronized reset that reaches over RESET_TREE_FLOPS
# flops. In scan mode the reset port drives it directly, and the chain that
# repair built across the partition took 4.3 ns of the top's 20 ns budget.
set reset_nets {}
set least_flops [expr {[info exists ::env(RESET_TREE_FLOPS)] ? $::env(RESET_TREE_FLOPS) : 1000000}]
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets >= $least_flops && [$net getSigType] eq "SIGNAL"} {
    lappend reset_nets [list $net $resets]
  }
}

# Spare flip-flops on the nearest leaf
# We build the tree over the registers alone and hang each spare on the
# nearest leaf with room. With the spares among them, the clustering put
# groups of neighbouring grid columns on shared leaves (four spares and one
# register across 364 um), and repair then took out 216 of the tree's 584
# buffers and strung its leaves into chains of up to 20, 1.4 ns more in shift.
proc spare_resets {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match spare_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc hang_on_leaves {block net prefix pins} {
  set leaves {}
  for {set index 0} {[set buffer [$block findInst ${prefix}_buffer_0_$index]] ne "NULL"} {incr index} {
    lassign [$buffer getLocation] x y
    lappend leaves [list [[$buffer findITerm X] getNet] $x $y]
  }
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set best $net
    set nearest inf
    foreach leaf $leaves {
      lassign $leaf branch leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest && [llength [$branch getITerms]] <= 8} {
        set best $branch
        set nearest $distance
      }
    }
    $iterm connect $best
  }
}

set index 0
foreach item $reset_nets {
  lassign $item net resets
  set spares [spare_resets $net]
  foreach iterm $spares {
    $iterm disconnect
  }
  set levels [buffer_tree $block $net reset_$index]
  hang_on_leaves $block $net reset_$index $spares
  utl::info FLW 934 "reset tree of [$net getName] to $resets flops: $levels levels, [llength $spares] spares on its leaves"
  incr index
}
global_connect
