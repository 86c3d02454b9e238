# Placement regions in the spine: pass-through stages and partition
# interfaces

# Registers are sorted by what they connect to: a pass-through port, a
# partition's pins, or neither. The first two kinds get regions in the spine
# where their wires are shortest.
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# Logic whose every load is in one partition interface, such as the load
# multiplexers of the frame configuration, goes with that interface's
# registers. Each such bit otherwise runs from the interface to the middle of
# the spine and back.
set label_of [dict create]
dict for {group members} $groups {
  if {[string match partition_* $group]} {
    foreach inst $members {
      dict set label_of $inst $group
    }
  }
}
set loads_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[is_register $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
    lappend queue $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
      dict set loads_of [$driver getInst] core 1
      lappend queue [$driver getInst]
    }
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[dict exists $partition_index $inst]} {
    set labels partition_[dict get $partition_index $inst]
  } elseif {[is_register $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
    set labels [expr {[dict exists $label_of $inst] ? [dict get $label_of $inst] : "core"}]
  } else {
    set labels [dict keys [dict get $loads_of $inst]]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set feeder [$driver getInst]
    if {[is_register $feeder] || [[$feeder getMaster] getType] eq "BLOCK"} {
      continue
    }
    set changed 0
    foreach label $labels {
      if {![dict exists $loads_of $feeder $label]} {
        dict set loads_of $feeder $label 1
        set changed 1
      }
    }
    if {$changed} {
      lappend queue $feeder
    }
  }
}
set following 0
dict for {inst labels} $loads_of {
  set names [dict keys $labels]
  if {[llength $names] == 1 && [string match partition_* $names]} {
    dict lappend groups $names $inst
    incr following
  }
}
utl::info FLW 961 "$following cells of logic go with the interface registers that they feed"

# Every other cell (gather, stream, beam port, persistence, scheduler and
# ring) stays free. Regions are fences, which the buffers of later repairs
# may not enter: with the rest of the spine in one region they piled up in
# its few gaps and overflowed the global route there.

proc group_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {block name boxes members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value)}}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 960 "region $name: [llength $members] cells in [lmap box $boxes {lmap v $box {expr {round($v) / 1000.0}}}] um"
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
# its pins, in slices of the strip about 100 um high. A register goes to the
# slice of its pin, with the logic that feeds it alone, and the rest of the
# group to the slice nearest the channel. In one strip they all gathered at
# the end nearest the middle of the spine, and their wires to the pins
# overflowed the global route there. The strip is filled to half the
# placement density.
set strip_density [expr {0.5 * $::env(PLACE_DENSITY)}]
set channel_axis [expr {([$die yMin] + [$die yMax]) / 2}]

proc slice_of {y low height count} {
  return [expr {max(0, min($count - 1, int(($y - $low) / $height)))}]
}

set partition_depth 0
set strips {}
dict for {inst index} $partition_index {
  set name partition_$index
  if {![dict exists $groups $name]} {
    continue
  }
  set members [dict get $groups $name]
  set member_of [dict create]
  foreach member $members {
    dict set member_of $member 1
  }

  # Pin heights of the interface registers
  set low [$die yMax]
  set high [$die yMin]
  set height_of [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set found {}
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      for {set step 0} {$step < 10 && $driver ne "NULL" && [is_repeater [$driver getInst]]} {incr step} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver ne "NULL"} {
        lappend found [$driver getInst]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [$load getInst]
        }
      }
    }
    foreach register $found {
      if {[dict exists $member_of $register] && [is_register $register]} {
        dict set height_of $register $y
      }
    }
  }

  # The logic of the group that feeds one of those registers follows it
  set queue [dict keys $height_of]
  while {[llength $queue] > 0} {
    set cell [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach net [input_nets $cell] {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set feeder [$driver getInst]
      if {[dict exists $member_of $feeder] && ![is_register $feeder] && ![dict exists $height_of $feeder]} {
        dict set height_of $feeder [dict get $height_of $cell]
        lappend queue $feeder
      }
    }
  }

  set count [expr {max(1, round(($high - $low) / (100.0 * $dbu)))}]
  set slice_height [expr {($high - $low) / double($count)}]
  set rest [slice_of [expr {min(max($channel_axis, $low), $high)}] $low $slice_height $count]
  set slices [lrepeat $count {}]
  foreach member $members {
    set slice [expr {[dict exists $height_of $member]
      ? [slice_of [dict get $height_of $member] $low $slice_height $count] : $rest}]
    lset slices $slice [concat [lindex $slices $slice] [list $member]]
  }
  set depth [expr {30.0 * $dbu}]
  foreach part $slices {
    set depth [expr {max($depth, [group_area $part] / $strip_density / $slice_height)}]
  }
  set partition_depth [expr {max($partition_depth, $depth)}]
  lappend strips [list $index $low $slice_height $slices]
}

foreach strip $strips {
  lassign $strip index low slice_height slices
  if {$index % 2 == 0} {
    set left [expr {$spine_left + $keepout}]
  } else {
    set left [expr {$spine_right - $keepout - $partition_depth}]
  }
  set slice 0
  foreach part $slices {
    set bottom [expr {$low + $slice * $slice_height}]
    if {[llength $part] > 0} {
      make_region $block partition_${index}_$slice \
        [list [list $left $bottom [expr {$left + $partition_depth}] [expr {$bottom + $slice_height}]]] $part
    }
    incr slice
  }
}

# Pass-through stages a third and two thirds of the way up, half the bits
# in each corridor beside the row stores, so that the bus passes the stores
# on both sides instead of over them. The heights follow the two port
# segments at 8 ns: the input segment has 2.7 ns inside (8.0 - 5.0 - 0.3) and
# the output segment 3.2 ns, and at a third and two thirds they kept +1.20 and
# +1.22 ns after routing (run 16), with the middle segment's 7.7 ns far from
# binding. A first stage nearer the input pins would take wire delay off the
# input's hold, the flat margin of the design.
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
    make_region $block pass_${stage}_$side [list [list $left [expr {$center_y - $height / 2}] \
      $right [expr {$center_y + $height / 2}]]] $part
  }
}
