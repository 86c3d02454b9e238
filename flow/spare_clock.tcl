# Spare clock gates on the leaves of the registers around them

# The tree builder gives a spare group far from other registers a leaf or a
# branch of its own, which more than doubles the spares' share of the tree's
# power. Each spare clock gate therefore moves to the nearest ungated leaf of
# its clock within 150 um that has room and serves other registers, or
# farther, if that leaf is still nearer than the buffer that drives it. One with
# no such leaf, on a branch that serves spares alone, hangs on the net above
# the branch where that net's buffer has room. Buffers left with no load go.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc spare_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc spare_leaves {block reach} {
  # Leaves: clock nets of a buffer that drive other registers and no buffer,
  # less the memories' own branches
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set others 0
    set leaf 1
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set leaf 0
      } elseif {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
        incr others
      }
    }
    set root [port_behind $net]
    if {$leaf && $others > 0 && $root ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $root $x $y]
    }
  }

  set moved 0
  foreach gate [spare_gates $block] {
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set root [port_behind $old]
    lassign [$gate getLocation] gate_x gate_y
    set best NULL
    set nearest $reach
    set driver [driver_of $old]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set nearest [expr {max($reach, hypot($x - $gate_x, $y - $gate_y))}]
    }
    foreach leaf $leaves {
      lassign $leaf net leaf_root x y
      set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
      if {$net ne $old && $leaf_root eq $root && $distance < $nearest && [llength [clock_sinks $net]] < 8} {
        set best $net
        set nearest $distance
      }
    }
    if {$best ne "NULL"} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  return $moved
}

proc spare_branches {block} {
  set lifted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate [spare_gates $block] {
      set net [[$gate findITerm CLK] getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
      }
      set sinks [clock_sinks $net]
      set spare_only 1
      foreach iterm $sinks {
        if {![string match spare_* [[$iterm getInst] getName]]} {
          set spare_only 0
        }
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {!$spare_only || $parent eq "NULL" || [llength [clock_sinks $parent]] - 1 + [llength $sinks] > 8} {
        continue
      }
      set buffer [$driver getInst]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $parent
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr lifted
      set changed 1
      break
    }
  }
  return $lifted
}

# Buffers with nothing left to drive, up to the root
proc remove_idle_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [clock_sinks $net]] > 0} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
      set changed 1
      break
    }
  }
  return $removed
}

# The gate's two flip-flops sit beside it, so a buffer that the tree
# builder puts on a spare gate's output goes again
proc spare_gated_buffers {block} {
  set removed 0
  foreach gate [spare_gates $block] {
    set net [[$gate findITerm GCLK] getNet]
    set buffers {}
    foreach iterm [clock_sinks $net] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    while {[llength $buffers] > 0} {
      set buffer [lindex $buffers 0]
      set buffers [lrange $buffers 1 end]
      set branch [[$buffer findITerm X] getNet]
      foreach sink [clock_sinks $branch] {
        $sink disconnect
        $sink connect $net
        if {[string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
          lappend buffers [$sink getInst]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
      incr removed
    }
  }
  return $removed
}

set block [ord::get_db_block]
set unbuffered [spare_gated_buffers $block]
set moved [spare_leaves $block [expr {150 * [$block getDbUnitsPerMicron]}]]
set lifted [spare_branches $block]
set removed [remove_idle_buffers $block]
utl::info FLW 976 "spare clock gates: $moved moved to other registers' leaves; [expr {$lifted + $removed + $unbuffered}] clock buffers that served spares alone taken out"
