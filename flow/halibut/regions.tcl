# Placement regions in the spine: pass-through stages, partition
# interfaces and the core between the row stores

# Registers are sorted by what they connect to: a pass-through port, a
# partition's pins, or neither. Each group gets a region in the spine where
# its wires are shortest, and the logic between registers follows them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set region_density [expr {0.8 * $::env(PLACE_DENSITY)}]

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Ports, macro pins and registers reached from some nets, through the
# cells that pass_through accepts
proc reach {nets direction pass_through} {
  set found {}
  set seen [dict create]
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend found [list macro $inst]
      } elseif {[is_register $inst]} {
        if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
          lappend found [list register $inst]
        }
      } elseif {[$pass_through $inst]} {
        set next [expr {$direction eq "forward" ? [output_nets $inst] : [input_nets $inst]}]
        lappend queue {*}$next
      }
    }
  }
  return $found
}

# Partitions by index, and the row stores
set partition_index [dict create]
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "converter"} {
    regexp {[0-9]+} [$inst getName] index
    dict set partition_index $inst $index
  } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
    lappend stores $inst
  }
}

# Groups of registers
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set group ""
  foreach item [reach [[$inst findITerm D] getNet] backward is_repeater] {
    lassign $item kind object
    if {$kind eq "port" && [string match pt_in* $object]} {
      set group pass_1
    } elseif {$kind eq "macro" && [dict exists $partition_index $object]} {
      set group partition_[dict get $partition_index $object]
    }
  }
  set q [[$inst findITerm Q] getNet]
  if {$group eq "" && $q ne "NULL"} {
    foreach item [reach $q forward is_repeater] {
      lassign $item kind object
      if {$kind eq "port" && [string match pt_out* $object]} {
        set group pass_2
      } elseif {$kind eq "macro" && [dict exists $partition_index $object]} {
        set group partition_[dict get $partition_index $object]
      }
    }
  }
  if {$group ne ""} {
    dict lappend groups $group $inst
  }
}

# Every other cell (gather, stream, beam port, persistence, scheduler, ring
# and all logic between registers) goes between the row stores, level with
# the channel's pins. Left free, the logic spreads past the row stores and
# its wires cross them where only a few Metal4 tracks run.
set grouped [dict create]
foreach inst [concat {*}[dict values $groups]] {
  dict set grouped $inst 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $grouped $inst]} {
    dict lappend groups core $inst
  }
}

proc group_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {block name box members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 960 "region $name: [llength $members] cells in [lmap v $box {expr {round($v) / 1000.0}}] um"
}

# Spine edges from the partitions' places
set spine_left [$die xMax]
set spine_right [$die xMin]
dict for {inst index} $partition_index {
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    set spine_left [expr {min($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {max($spine_right, [$box xMin])}]
  }
}
set spine_width [expr {$spine_right - $spine_left}]
set keepout [expr {$::env(MACRO_KEEPOUT) * $dbu}]

# Each partition's interface registers along the spine's edge, level with
# its pins
set partition_depth 0
dict for {inst index} $partition_index {
  if {![dict exists $groups partition_$index]} {
    continue
  }
  set low [$die yMax]
  set high [$die yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set members [dict get $groups partition_$index]
  set depth [expr {max(30.0 * $dbu, [group_area $members] / $region_density / ($high - $low))}]
  set partition_depth [expr {max($partition_depth, $depth)}]
  if {$index % 2 == 0} {
    set inner [expr {$spine_left + $keepout}]
    set box [list $inner $low [expr {$inner + $depth}] $high]
  } else {
    set inner [expr {$spine_right - $keepout}]
    set box [list [expr {$inner - $depth}] $low $inner $high]
  }
  make_region $block partition_$index $box $members
}

# Pass-through stages a third and two thirds of the way up, half the bits
# in each corridor beside the row stores, so that the bus passes the stores
# on both sides instead of over them
set store_left [$die xMax]
set store_right [$die xMin]
foreach store $stores {
  set store_left [expr {min($store_left, [[$store getBBox] xMin] - $keepout)}]
  set store_right [expr {max($store_right, [[$store getBBox] xMax] + $keepout)}]
}
set west_edge [expr {$spine_left + $keepout + $partition_depth}]
set east_edge [expr {$spine_right - $keepout - $partition_depth}]
foreach stage {1 2} {
  if {![dict exists $groups pass_$stage]} {
    continue
  }
  set members [lsort -dictionary [lmap inst [dict get $groups pass_$stage] {$inst getName}]]
  set members [lmap name $members {$block findInst $name}]
  set half [expr {[llength $members] / 2}]
  set center_y [expr {[$die yMin] + $stage * [$die dy] / 3.0}]
  foreach side {west east} part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set left [expr {$side eq "west" ? $west_edge : $store_right}]
    set right [expr {$side eq "west" ? $store_left : $east_edge}]
    set height [expr {max(20.0 * $dbu, [group_area $part] / $region_density / ($right - $left))}]
    make_region $block pass_${stage}_$side [list $left [expr {$center_y - $height / 2}] \
      $right [expr {$center_y + $height / 2}]] $part
  }
}

# The core of the top between the row stores, across the spine
if {[dict exists $groups core] && [llength $stores] == 2} {
  set first [[lindex $stores 0] getBBox]
  set second [[lindex $stores 1] getBBox]
  set bottom [expr {min([$first yMax], [$second yMax]) + $keepout}]
  set top [expr {max([$first yMin], [$second yMin]) - $keepout}]
  set box [list [expr {$spine_left + $keepout}] $bottom [expr {$spine_right - $keepout}] $top]
  make_region $block core $box [dict get $groups core]
}
