# Scan queries shared by stitching and checking

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# Driver of a net behind any buffers and inverters that repair put in
proc source_of {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Port that drives a net, or that a net drives, across repeaters
proc port_behind {net} {
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return unclocked
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# A flop that takes its data from a port, a tie cell or another clock
# domain can be a synchronizer's first stage, so no chain ends on one.
proc may_be_first_stage {flop domain_of} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [source_of $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $flop]} {
    return 1
  }
  return 0
}

# A flop whose reset pin is tied off holds an unknown value after reset
proc has_reset {flop} {
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    if {[$net getSigType] in {POWER GROUND}} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return 0
    }
    if {![is_repeater $inst]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Flops clocked through a clock gate's output, across the tree's buffers
proc gated_flops {gate} {
  set flops {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  return $flops
}

proc is_memory {inst} {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

# Flops whose value can be unknown while the clock runs after reset: those
# that a memory's read data, or a flop without a reset, reaches through logic
# and registers, and those behind a clock gate whose enable such data
# reaches. A flop with a reset can still take unknown read data once reset is
# released, as the bank read registers do. A partition's outputs come from
# its own reset registers and count as known.
proc unknown_after_reset {block} {
  set unknown [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[is_memory $inst] || ([is_scan_flop $inst] && ![has_reset $inst])} {
      dict set unknown $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set reached {}
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "D"} {
          lappend reached $inst
        }
      } elseif {[is_clock_gate $inst]} {
        if {$pin eq "GATE"} {
          set reached [gated_flops $inst]
        }
      } else {
        lappend reached $inst
      }
      foreach cell $reached {
        dict set unknown $cell 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $unknown
}

# The last flop of a chain drives its scan output, which must be known after
# reset
proc may_end_chain {flop domain_of unknown} {
  return [expr {![dict exists $unknown $flop] && ![may_be_first_stage $flop $domain_of]}]
}
