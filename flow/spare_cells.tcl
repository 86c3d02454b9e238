# Spare cells on a grid over the logic, and the revision bits' partners
#
# Each group of spares sits at the centre of one cell of a SPARE_GRID over
# SPARE_AREA. Gates take their inputs from the group's tie cells and drive
# nothing. The flip-flops are made here, ahead of stitching, on the
# synchronized reset and scan enable of the flops around them, so that the
# chains and the reset tree take them as members. They are clocked through
# the group's own clock gate, whose GATE and SCE are both on scan_en, so they
# only see clock edges in shift.

source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents, master and count
set spare_kinds {
  sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_nand3_1 1
  sg13g2_nor3_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_2 1
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_antennanp 2 sg13g2_tiehi 2 sg13g2_tielo 2
}

# Tie slots by polarity
# A tie cell may drive eight inputs. The tie-highs take 15 gate inputs, the
# tie-lows the other 13 and both D pins. One tie-high slot stays free, so
# that a metal change can move the clock gate's GATE onto it and still meet
# the fanout.
set tie_fanout 8
set high_inputs 15
set tie_pin {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Area of the grid
# A partition's band lies between its bank rows, the top's spine between
# the partitions' columns.
lassign $::env(SPARE_AREA) between macro_pattern keepout
set keepout [expr {round($keepout * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] < 2} {
  utl::error FLW 970 "spare area needs macros $macro_pattern on both sides"
}
set area_x0 [$core xMin]
set area_y0 [$core yMin]
set area_x1 [$core xMax]
set area_y1 [$core yMax]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {$between eq "rows"} {
    if {[$box yMax] < $middle_y} {
      set area_y0 [expr {max($area_y0, [$box yMax] + $keepout)}]
    } else {
      set area_y1 [expr {min($area_y1, [$box yMin] - $keepout)}]
    }
  } else {
    if {[$box xMax] < $middle_x} {
      set area_x0 [expr {max($area_x0, [$box xMax] + $keepout)}]
    } else {
      set area_x1 [expr {min($area_x1, [$box xMin] - $keepout)}]
    }
  }
}
lassign $::env(SPARE_GRID) columns grid_rows
utl::info FLW 971 [format "spare grid %d by %d over %.2f %.2f %.2f %.2f um" $columns $grid_rows \
  [expr {$area_x0 / double($dbu)}] [expr {$area_y0 / double($dbu)}] \
  [expr {$area_x1 / double($dbu)}] [expr {$area_y1 / double($dbu)}]]

# Row segments, which the floorplan cut back around the macros
proc row_at {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# The nearest place where two rows of the given width start, clear of every
# placement blockage, on the side of the point that faces the middle of the
# area. A group that a macro displaces then moves in among the logic, never
# out to the core's edge.
proc group_origin {block x y width middle} {
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  set best {}
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box dx] < $width || ($row_y - $y) * ($middle - $y) < 0} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set here [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$here >= $distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set next [expr {$row_y + [$box dy]}]
    set free 1
    foreach area $blocked {
      if {$row_x < [$area xMax] && [$area xMin] < $row_x + $width && $row_y < [$area yMax] && [$area yMin] < $next + [$box dy]} {
        set free 0
        break
      }
    }
    if {$free && [row_at $block $row_x $next $width] ne "NULL"} {
      set best [list $row_x $row_y $next]
      set distance $here
    }
  }
  return $best
}

proc port_net_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 972 "no net on port $name"
  }
  return [$bterm getNet]
}

# Scan flops by place, for the clock and reset of each group
# The clock is that of every flop around the group, the reset that of those
# with one. Many of the ring's registers have no reset, and a vote among
# flops with a reset alone gave a group beside them the core clock.
set flops {}
set reset_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    set flop [list $inst $x $y [clock_root $inst]]
    lappend flops $flop
    if {[has_reset $inst]} {
      lappend reset_flops $flop
    }
  }
}

proc nearest_flops {flops x y count {domain ""}} {
  set ranked {}
  foreach flop $flops {
    lassign $flop inst flop_x flop_y flop_domain
    if {$domain eq "" || $flop_domain eq $domain} {
      lappend ranked [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $inst $flop_domain]
    }
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

proc majority {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  set best ""
  set most 0
  dict for {item count} $counts {
    if {$count > $most} {
      set best $item
      set most $count
    }
  }
  return $best
}

proc take_slot {polarity} {
  upvar slots slots used used prefix prefix
  set index [dict get $used $polarity]
  if {$index >= [llength [dict get $slots $polarity]]} {
    utl::error FLW 974 "$prefix has no free $polarity slot"
  }
  dict incr used $polarity
  return [lindex [dict get $slots $polarity] $index]
}

set scan_enable [port_net_of $block scan_en]
set cell_width [expr {($area_x1 - $area_x0) / double($columns)}]
set cell_height [expr {($area_y1 - $area_y0) / double($grid_rows)}]
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %10s %10s  %-10s %s" group x_um y_um clock reset]

for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set prefix spare_${column}_${grid_row}
    set center_x [expr {round($area_x0 + ($column + 0.5) * $cell_width)}]
    set center_y [expr {round($area_y0 + ($grid_row + 0.5) * $cell_height)}]

    # Cells, half of the width in each of two rows
    set cells {}
    set total 0
    foreach {master_name count} $spare_kinds {
      set master [$db findMaster $master_name]
      set kind [string range $master_name 7 end]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        lappend cells $inst
        incr total [$master getWidth]
      }
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {$total / 2 + 20 * $site}]
    set origin [group_origin $block [expr {$center_x - $width / 2}] $center_y $width [expr {($area_y0 + $area_y1) / 2}]]
    if {$origin eq {}} {
      utl::error FLW 973 "no rows for spare group $prefix"
    }
    lassign $origin row_x first_y second_y
    set x $row_x
    set y $first_y
    foreach inst $cells {
      if {$y == $first_y && $x + [[$inst getMaster] getWidth] > $row_x + $width} {
        set x $row_x
        set y $second_y
      }
      set row [row_at $block $x $y 0]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }

    # The detailed placer keeps cells out of a region unless they belong to
    # it, so a group that falls in one joins it
    set group_x [expr {$row_x + $width / 2}]
    set group_y [expr {($first_y + $second_y) / 2}]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] <= $group_x && $group_x <= [$box xMax] && [$box yMin] <= $group_y && $group_y <= [$box yMax]} {
          foreach inst $cells {
            [lindex [$region getGroups] 0] addInst $inst
          }
        }
      }
    }

    # Clock and reset of the flops around the group
    set domain [majority [lmap item [nearest_flops $flops $center_x $center_y 16] {lindex $item 2}]]
    set resets {}
    foreach item [nearest_flops $reset_flops $center_x $center_y 16 $domain] {
      lappend resets [[[lindex $item 1] findITerm RESET_B] getNet]
    }
    set reset [majority $resets]
    set clock [port_net_of $block $domain]

    # Tie nets
    set slots {sg13g2_tiehi {} sg13g2_tielo {}}
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      if {[dict exists $tie_pin $master_name]} {
        set net [odb::dbNet_create $block [$inst getName]_net]
        [$inst findITerm [dict get $tie_pin $master_name]] connect $net
        dict lappend slots $master_name {*}[lrepeat $tie_fanout $net]
      }
    }
    set used {sg13g2_tiehi 0 sg13g2_tielo 0}

    # Clock gate and flip-flops
    foreach inst $cells {
      if {[is_clock_gate $inst]} {
        set gate $inst
      }
    }
    set gated_clock [odb::dbNet_create $block ${prefix}_gated_clock]
    $gated_clock setSigType CLOCK
    [$gate findITerm CLK] connect $clock
    [$gate findITerm SCE] connect $scan_enable
    # GATE on scan_en is the same function as a tie-low beside SCE, but the
    # sign-off's timer takes a gate with GATE tied low as stopped in shift
    # too, and would leave the spare flip-flops unclocked there
    [$gate findITerm GATE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_clock
    foreach inst $cells {
      if {[is_scan_flop $inst]} {
        [$inst findITerm CLK] connect $gated_clock
        [$inst findITerm RESET_B] connect $reset
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm D] connect [take_slot sg13g2_tielo]
      }
    }

    # Gate inputs
    set gate_inputs 0
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master_name] || [string match sg13g2_antenna* $master_name]
          || [is_scan_flop $inst] || [is_clock_gate $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [take_slot [expr {$gate_inputs < $high_inputs ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
          incr gate_inputs
        }
      }
    }

    # The clock gate stays free of dont_touch, which would stop the tree
    # builder at it
    foreach inst $cells {
      if {![is_scan_flop $inst] && ![is_clock_gate $inst]} {
        $inst setDoNotTouch 1
      }
    }
    puts $report [format "%-10s %10.2f %10.2f  %-10s %s" $prefix [expr {$row_x / double($dbu)}] \
      [expr {$first_y / double($dbu)}] $domain [$reset getName]]
  }
}

# Revision partners
# Each revision bit's tie cell gets a tie cell of the other polarity beside
# it, unconnected, so that a metal change can move the bit's load across.
# The pairs stand in one row at the ties' centre, held there, since the
# detailed placer would otherwise part them.
set revision_ties {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name] && [regexp {g_revision\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    lappend revision_ties [list $bit $inst]
  }
}
if {[llength $revision_ties] > 0} {
  set pairs {}
  set width 0
  set sum_x 0
  set sum_y 0
  foreach item [lsort -integer -index 0 $revision_ties] {
    lassign $item bit inst
    set master_name [[$inst getMaster] getName]
    set partner_name [expr {$master_name eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set partner [odb::dbInst_create $block [$db findMaster $partner_name] spare_revision_$bit]
    $partner setDoNotTouch 1
    lappend pairs $inst $partner
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  }
  set center_x [expr {$sum_x / [llength $revision_ties]}]
  set center_y [expr {$sum_y / [llength $revision_ties]}]
  lassign [group_origin $block [expr {$center_x - $width / 2}] $center_y $width $center_y] x y
  set row [row_at $block $x $y $width]
  foreach inst $pairs {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    puts $report [format "%-28s %10.2f %10.2f  %s" [$inst getName] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
      [expr {$y / double($dbu)}] [[$inst getMaster] getName]]
  }
}
close $report
global_connect
