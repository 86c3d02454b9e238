# Functional ECO of the routed top: patch, scan, clock, placement and global route

source [file join [file dirname [info script]] .. scan_util.tcl]
source [file join [file dirname [info script]] .. place_util.tcl]
source [file join [file dirname [info script]] eco_util.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set units [$block getDbUnitsPerMicron]

# Cells and nets of the start
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

set start_pins [net_pins $block]

# The tree's wires are set aside on nets of their own while the netlist
# changes. A clock net that the patch touches loses its wires, and one whose
# sinks end as they were would then be routed anew and move the clock. An
# unplaced diode keeps each such net from being swept as unused.
set clock_wires [dict create]
set keeper [[ord::get_db] findMaster sg13g2_antennanp]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set holder [odb::dbNet_create $block eco_keep_[$net getId]]
    [[odb::dbInst_create $block $keeper eco_keep_[$net getId]] findITerm A] connect $holder
    set wire [$net getWire]
    $wire detach
    $wire attach $holder
    dict set clock_wires [$net getName] $holder
  }
}

global_route -start_incremental

# Patch
# The target netlist is the synthesized change with the start's scan
# connections. The hook copies the cones that differ and removes what no
# longer drives anything.
source $::env(ECO_PATCH_HOOK)

set added {}
set removed {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_keep_* $name]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
dict for {name master} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
write_lines $out/added.txt [lsort $added]
write_lines $out/removed.txt [lsort $removed]
write_lines $out/resized.txt [lsort $resized]
utl::info FLW 990 "patch: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"
write_db $out/patch.odb

# Scan
# Each new flop goes into a chain just ahead of the nearest flop of its own
# clock branch, which then shifts from the new flop. The new flop is never
# last in a chain, so a flop without reset cannot drive a scan output.
set new_flops {}
foreach name [split [string trim [read [open $::env(ECO_NEW_FLOPS)]]] "\n"] {
  set inst [$block findInst [string trim $name]]
  if {$inst eq "NULL" || ![is_scan_flop $inst]} {
    utl::error FLW 991 "new flop $name is missing or not a scan flop"
  }
  lappend new_flops $inst
}

set touched {}
foreach flop $new_flops {
  set branch [clock_branch $flop]
  lassign [lindex [branch_neighbours $block $flop $new_flops] 0] best_distance best
  if {$best eq ""} {
    utl::error FLW 992 "no flop shares the clock branch $branch of [$flop getName]"
  }
  set scan_in [[$best findITerm SCD] getNet]
  lappend touched $scan_in [[$flop findITerm Q] getNet]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
  utl::info FLW 993 "scan: [$flop getName] shifts into [$best getName] on branch $branch,\
    [format %.1f [expr {$best_distance / double($units)}]] um away"
}
write_db $out/scan.odb

# Clock
# A new flop takes the leaf of its neighbour's branch that lies nearest and
# still has room under the cells' fanout limit of 8.
foreach flop $new_flops {
  set branch [clock_branch $flop]
  set best NULL
  foreach neighbour [branch_neighbours $block $flop {}] {
    set leaf [[[lindex $neighbour 1] findITerm CLK] getNet]
    set room [expr {$leaf eq [[$flop findITerm CLK] getNet] ? 8 : 7}]
    if {[sinks $leaf] <= $room} {
      set best $leaf
      break
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 994 "no leaf of the clock branch $branch has room for [$flop getName]"
  }
  if {$best ne [[$flop findITerm CLK] getNet]} {
    lappend touched $best [[$flop findITerm CLK] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $best
  }
  utl::info FLW 995 "clock: [$flop getName] on [$best getName] ([sinks $best] sinks) of branch $branch"
}

# The clock nets whose sinks are those of the start take their wires back
set restored [dict create]
dict for {name holder} $clock_wires {
  set net [$block findNet $name]
  set wire [$holder getWire]
  if {$net ne "NULL" && [dict get [net_pins $block $net] $name] eq [dict get $start_pins $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire detach
    $wire attach $net
    dict set restored $net 1
  }
  odb::dbInst_destroy [$block findInst [$holder getName]]
  odb::dbNet_destroy $holder
}
utl::info FLW 987 "clock: [dict size $restored] of [dict size $clock_wires] clock nets keep their wires"
write_db $out/clock.odb

# Exceptions of the frozen check: the start's gates that the patch removed,
# and the new flops, which join the clock tree
set names [lsort [concat $removed [lmap flop $new_flops {$flop getName}]]]
set file [open $out/frozen.toml w]
puts $file "# Generated by flow/eco/edit.tcl from the ECO's patch: the exceptions of the top's frozen check."
puts $file "\[frozen\]"
puts $file "except = \["
foreach name $names {
  puts $file "  \"[string map {\\ {}} $name]\","
}
puts $file "\]"
close $file

# Placement
# Fillers give way around each new cell, every start cell is locked, and the
# detailed placer moves only the new ones. Fill goes in again at the end.
place_new_cells $block $added
write_db $out/placed.odb

# Nets whose pins the ECO changed, which the repair may work on
write_lines $out/changed_nets.txt [lsort [lmap net [changed_nets $block $start_pins] {$net getName}]]

# Global route of the nets that changed
# Nets on new cells and those that the scan and clock steps rewired lose
# their old wires, so that both routers take them afresh.
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
set rewired [take_off_wires [lmap net $touched {expr {[dict exists $restored $net] ? [continue] : $net}}]]
utl::info FLW 998 "global route: old wires taken off $rewired rewired nets"
global_route -end_incremental
write_db $out/grt.odb

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
}
utl::info FLW 997 "global route: $unrouted nets to wire, $unguided of them without guides"
