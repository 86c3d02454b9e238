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
