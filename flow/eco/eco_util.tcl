# Queries and steps that the ECO stages share

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock gate output or clock port at the head of a flop's branch of the tree
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {![is_repeater $source]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return unclocked
}

# Scan flops of a flop's clock branch, nearest first, as {distance flop} pairs
proc branch_neighbours {block flop exclude} {
  set branch [clock_branch $flop]
  set place [cell_center $flop]
  set found {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || $inst in $exclude || ![is_scan_flop $inst] || [clock_branch $inst] ne $branch} {
      continue
    }
    lappend found [list [distance $place [cell_center $inst]] $inst]
  }
  return [lsort -integer -index 0 $found]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}


# Fillers out of the way of the given cells, start cells locked, and the
# given cells legalized where they stand
proc place_new_cells {block names} {
  set units [$block getDbUnitsPerMicron]
  set margin_x [expr {8 * $units}]
  set margin_y [expr {4 * $units}]
  set new [dict create]
  set cleared 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict set new $inst 1

    # A cell that the repair left over a block or keep-out first goes to the
    # nearest row, since the fillers that make room are cleared around it.
    set place [nearest_row_point $block [cell_center $inst]]
    if {[distance $place [cell_center $inst]] > [[$inst getMaster] getWidth] + [[$inst getMaster] getHeight]} {
      $inst setLocation {*}$place
    }
    lassign [cell_center $inst] x y
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x
          && [$box yMax] > $y - $margin_y && [$box yMin] < $y + $margin_y} {
        odb::dbInst_destroy $other
        incr cleared
      }
    }
  }
  utl::info FLW 996 "placement: $cleared fillers taken out around [dict size $new] new cells"

  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst]} {
      dict set before $inst [cell_center $inst]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0
  set farthest_cell ""
  dict for {inst place} $before {
    set moved [distance $place [cell_center $inst]]
    if {$moved > $farthest} {
      set farthest $moved
      set farthest_cell "[$inst getName] from $place"
    }
  }
  utl::info FLW 999 "placement: new cells moved up to [format %.1f [expr {$farthest / double($units)}]] um\
    to legal sites ($farthest_cell)"
}

# Nets whose pins changed lose their detailed wires, so that the routers take
# them afresh
proc take_off_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc net_pins {block {nets {}}} {
  set pins [dict create]
  if {$nets eq {}} {
    set nets [$block getNets]
  }
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc changed_nets {block before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}
