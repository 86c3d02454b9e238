# Placement regions for the bank datapaths and the lateral filter

# Cells are grouped by which banks' read data reach them. Logic fed by one
# bank alone (its read registers and radial filter) goes to a strip beside
# that bank's pins, and logic fed by several (lateral filter and packer) to
# the middle of the band. Registers that drive a port stay free, so that
# they can sit at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_density [expr {0.8 * $::env(PLACE_DENSITY)}]

proc is_stop {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "BLOCK" || [string match *lgcp* $name]
                || [string match sg13g2_dl* $name]}]
}

proc is_register {master} {
  return [string match sg13g2_*df* [$master getName]]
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

# Bank labels, spread forward from each bank's read data pins
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]]} {
    regexp {[0-9]+} [$inst getName] index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

set net_labels [dict create]
set queue {}
foreach bank $banks {
  lassign $bank index inst
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      dict lappend net_labels $net $index
      lappend queue $net
    }
  }
}

set inst_labels [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  set labels [dict get $net_labels $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_stop $master]} {
      continue
    }
    if {[is_register $master] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set known [expr {[dict exists $inst_labels $inst] ? [dict get $inst_labels $inst] : {}}]
    set merged [lsort -unique -integer [concat $known $labels]]
    if {$merged eq $known} {
      continue
    }
    dict set inst_labels $inst $merged
    foreach out [output_nets $inst] {
      set old [expr {[dict exists $net_labels $out] ? [dict get $net_labels $out] : {}}]
      set new [lsort -unique -integer [concat $old $merged]]
      if {$new ne $old} {
        dict set net_labels $out $new
        lappend queue $out
      }
    }
  }
}

# Logic that feeds shared logic before the next register goes to the
# middle too, although one bank alone reaches it. Otherwise the lateral
# filter's products of one bank's radial result and a weight sit in that
# bank's strip, and the weights and sums cross the band twice a cycle.
set shared [dict create]
set queue {}
dict for {inst labels} $inst_labels {
  if {[llength $labels] > 1} {
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set feeder [$source getInst]
      if {![dict exists $inst_labels $feeder] || [llength [dict get $inst_labels $feeder]] > 1
          || [dict exists $shared $feeder]} {
        continue
      }
      dict set shared $feeder 1
      if {![is_register [$feeder getMaster]]} {
        lappend queue $feeder
      }
    }
  }
}

# Groups, leaving out cells that drive a port
set groups [dict create]
set group_area [dict create]
dict for {inst labels} $inst_labels {
  set drives_port 0
  foreach net [output_nets $inst] {
    if {[llength [$net getBTerms]] > 0} {
      set drives_port 1
    }
  }
  if {$drives_port} {
    continue
  }
  set name [expr {[llength $labels] == 1 && ![dict exists $shared $inst] ? "bank_$labels" : "middle"}]
  dict lappend groups $name $inst
  set master [$inst getMaster]
  dict incr group_area $name [expr {[$master getWidth] * [$master getHeight]}]
}

proc make_region {block name box members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 920 "region $name: [llength $members] cells in [lmap v $box {expr {$v / 1000.0}}] um"
}

# Strip along each bank's pin edge, deep enough for its group
# The bank's pins are on Metal2 and escape through the strip, which is
# therefore filled to 60% of the placement density, not 80%. At 80% the
# global route kept a track of overflow at a pin edge.
set strip_density [expr {0.6 * $::env(PLACE_DENSITY)}]
set keepout [expr {round($::env(BANK_KEEPOUT) * $dbu)}]
foreach bank $banks {
  lassign $bank index inst
  set name bank_$index
  if {![dict exists $groups $name]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set depth [expr {max(round(30.0 * $dbu), round([dict get $group_area $name] / $strip_density / $width))}]
  if {[$inst getOrient] eq "R0"} {
    set top [expr {[$box yMin] - $keepout}]
    set strip [list [$box xMin] [expr {$top - $depth}] [$box xMax] $top]
  } else {
    set bottom [expr {[$box yMax] + $keepout}]
    set strip [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $depth}]]
  }
  make_region $block $name $strip [dict get $groups $name]
}

# Middle of the band, a third of its height
if {[dict exists $groups middle]} {
  set band_bottom [expr {[$core yMin] + [[[lindex $banks 2 1] getMaster] getHeight] + 2 * $keepout}]
  set band_top [expr {[$core yMax] - [[[lindex $banks 0 1] getMaster] getHeight] - 2 * $keepout}]
  set height [expr {($band_top - $band_bottom) / 3}]
  set width [expr {min([$core dx], round([dict get $group_area middle] / $region_density / $height))}]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {($band_bottom + $band_top) / 2}]
  set box [list [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}] \
    [expr {$center_x + $width / 2}] [expr {$center_y + $height / 2}]]
  make_region $block middle $box [dict get $groups middle]
}
