# Insertion delay and skew at the registers, and the slew at every pin of the
# clock network, one corner and mode a session

set check check-clocks
source [file join [file dirname [info script]] setting.tcl]

set top [setting CLOCK_TOP]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE func]
set sdc [setting CLOCK_SDC]
set table [setting CLOCK_TABLE]
set netlists [setting CLOCK_NETLISTS]
set libraries [setting CLOCK_LIBS]
set parasitics [setting CLOCK_SPEF]

foreach path [concat $netlists $libraries [dict values $parasitics] [list $sdc]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Design and parasitics
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
    fail "$top does not link"
}
dict for {module spef} $parasitics {
    if {$module eq $top} {
        read_spef $spef
        continue
    }
    set copies [get_cells -hierarchical -filter "ref_name == $module"]
    if {![llength $copies]} {
        fail "no instance of $module in $top"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
    }
}

# Constraints as the layout reads them, after the clock tree
# SIGNOFF_MODE stays unset, so scan_en is free and the spare flip-flops' gated
# clocks count in both modes. Sign-off's functional mode would close their gates.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set failures {}

# Registers that a data port reaches, or that reach one
# Resets and scan ports reach every register, so they name no port register.
set skipped [setting CLOCK_SKIP_PORTS "*rst_n scan_*"]
proc data_ports {ports skipped} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![llength [lmap pattern $skipped {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            lappend kept $port
        }
    }
    return $kept
}
set inputs [data_ports [all_inputs -no_clocks] $skipped]
set outputs [data_ports [all_outputs] $skipped]
set port_registers {}
set reached {}
if {[llength $inputs]} {
    set reached [get_fanout -from $inputs -endpoints_only -flat]
}
if {[llength $outputs]} {
    lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat]
}
foreach pin $reached {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# Arrival of the rising edge at every clock pin of a register or macro
# A register's arrival is its latest at this corner, so the spread is an upper bound.
proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high]
}

set macro_pattern [setting CLOCK_MACROS "RM_IHPSG13_*"]
set least_insertion [setting CLOCK_LEAST_INSERTION 0.02]
set out [open $table w]
puts $out [format "%-10s %-6s %-10s %7s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
set lines 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set flops {}
    set macros {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            continue
        }
        lappend all $arrival
        set instance [get_property $pin instance]
        if {[string match $macro_pattern [get_property $instance ref_name]]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
        if {[dict exists $port_registers [get_full_name $instance]]} {
            lappend ports $arrival
        }
    }
    if {![llength $all]} {
        puts "no clock pin of $name has an arrival"
        continue
    }
    foreach {sinks values} [list registers $flops macros $macros "port regs" $ports] {
        if {![llength $values]} {
            continue
        }
        lassign [summary $values] count low mean high
        puts $out [format "%-10s %-6s %-10s %7d %8.3f %8.3f %8.3f %8.3f" \
            $name $corner $sinks $count $low $mean $high [expr {$high - $low}]]
        incr lines
    }
    # A wire alone, with no buffer, gives a few picoseconds at most
    lassign [summary $all] count low mean high
    if {$high < $least_insertion} {
        lappend failures [format "%s reaches its %d sinks within %.3f ns: the clock has no tree" $name $count $high]
    }
}
close $out
puts [exec cat $table]
if {!$lines} {
    lappend failures "no clock reaches a register of $top"
}

# Clock-path slew limits as the timer holds them
# The timer has no query for a clock's slew limit, so it writes its constraints
# out and the set_max_transition lines on clocks are read back.
proc clock_path_limits {} {
    set handle [file tempfile written clock_limits.sdc]
    close $handle
    write_sdc $written
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle
    file delete $written
    set limits {}
    foreach line $lines {
        if {![regexp {^set_max_transition\s+(.*\S)\s+\[get_clocks \{(.*)\}\]\s*$} $line -> words names]} {
            continue
        }
        if {"-data_path" in $words} {
            continue
        }
        set edges {rise fall}
        if {"-rise" in $words} {
            set edges rise
        } elseif {"-fall" in $words} {
            set edges fall
        }
        foreach name $names {
            foreach edge $edges {
                dict set limits $name $edge [lindex $words end]
            }
        }
    }
    return $limits
}

# CLOCK_SLEW_LIMIT stands in where the constraints set no limit on a clock
set limits [clock_path_limits]
set origin {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set origin $name constraints
    if {![info exists ::env(CLOCK_SLEW_LIMIT)] || $::env(CLOCK_SLEW_LIMIT) eq ""} {
        continue
    }
    foreach edge {rise fall} {
        if {![dict exists $limits $name $edge]} {
            set_max_transition -clock_path -$edge $::env(CLOCK_SLEW_LIMIT) $clock
            dict set origin $name CLOCK_SLEW_LIMIT
        }
    }
}
set limits [clock_path_limits]

# Every pin of each clock's network
# The walk goes from the clock's sources over each net to its loads, and on
# through the combinational arcs of buffers, inverters, clock gates and muxes
# that no constant disables. A load with no such arc ends the walk, and one
# with a clock-to-output arc is a register or memory clock pin.
set all_pins 0
set all_worst {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_virtual]} {
        continue
    }
    set pins {}
    set partition_pins {}
    set sinks 0
    set front [get_property $clock sources]
    foreach pin $front {
        dict set pins [get_full_name $pin] $pin
    }
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                continue
            }
            set loads [sta::net_load_pins $net]
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin is_hierarchical]} {
                    dict set partition_pins [get_full_name $pin] [list $pin [get_full_name $driver] $loads]
                }
            }
            foreach load $loads {
                set load_name [get_full_name $load]
                if {[dict exists $pins $load_name]} {
                    continue
                }
                dict set pins $load_name $load
                if {[get_property $load is_port]} {
                    continue
                }
                set register 0
                foreach edge [get_timing_edges -from $load] {
                    set role [$edge role]
                    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                        set register 1
                    }
                    if {$role ne "combinational" || [$edge is_disabled_constant]} {
                        continue
                    }
                    set output [$edge to_pin]
                    if {![dict exists $pins [get_full_name $output]]} {
                        dict set pins [get_full_name $output] $output
                        lappend next $output
                    }
                }
                incr sinks $register
            }
        }
        set front $next
    }
    if {!$sinks} {
        lappend failures "$name reaches no register or memory clock pin, so its slew goes unchecked"
        continue
    }
    if {![dict exists $limits $name rise] || ![dict exists $limits $name fall]} {
        lappend failures "the $mode constraints set no clock-path slew limit on $name"
        continue
    }

    # Slew at each pin, rising and falling
    # A partition's pin has no timing node in a hierarchical netlist, so it
    # takes the worst slew of the loads behind it on the same wire.
    set slews {}
    dict for {pin_name pin} $pins {
        dict set slews $pin_name [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    dict for {pin_name found} $partition_pins {
        lassign $found pin driver_name loads
        set inside "[get_full_name [get_property $pin instance]]/"
        set length [string length $inside]
        set driver_inside [string equal -length $length $inside $driver_name]
        set behind {0.0 0.0}
        foreach load $loads {
            set load_name [get_full_name $load]
            if {[string equal -length $length $inside $load_name] != $driver_inside} {
                set behind [lmap worst $behind slew [dict get $slews $load_name] {expr {max($worst, $slew)}}]
            }
        }
        dict set slews $pin_name $behind
    }

    # Least margin to the limit
    set worst {}
    set over 0
    set unmeasured 0
    dict for {pin_name slew} $slews {
        if {"" in $slew} {
            incr unmeasured
            continue
        }
        set least {}
        foreach edge {rise fall} value $slew {
            set limit [dict get $limits $name $edge]
            set margin [expr {$limit - $value}]
            if {![llength $least] || $margin < [lindex $least 0]} {
                set least [list $margin $pin_name $value $limit]
            }
        }
        if {[lindex $least 0] < 0} {
            incr over
        }
        if {![llength $worst] || [lindex $least 0] < [lindex $worst 0]} {
            set worst $least
        }
    }
    if {$unmeasured} {
        lappend failures "$unmeasured pins of $name have no slew"
    }
    if {![llength $worst]} {
        continue
    }
    lassign $worst margin worst_pin worst_slew worst_limit
    set count [dict size $slews]
    puts [format "clock %s: %d pins (sinks %d, partition pins %d), worst slew %.3f ns at %s, limit %.3f ns from %s" \
        $name $count $sinks [dict size $partition_pins] $worst_slew $worst_pin $worst_limit [dict get $origin $name]]
    if {$over} {
        lappend failures [format "%d pins of %s over the clock-path slew limit of %.3f ns, worst %.3f ns at %s" \
            $over $name $worst_limit $worst_slew $worst_pin]
    }
    incr all_pins $count
    if {![llength $all_worst] || $margin < [lindex $all_worst 0]} {
        set all_worst [list $margin $worst_pin $worst_slew $worst_limit $name]
    }
}
if {[llength $all_worst]} {
    lassign $all_worst margin worst_pin worst_slew worst_limit name
    puts [format "slew %s %s %s: %d pins, worst %.3f ns at %s (%s), limit %.3f ns" \
        $top $corner $mode $all_pins $worst_slew $worst_pin $name $worst_limit]
} elseif {![llength $failures]} {
    lappend failures "no clock of $top has a network to check"
}

foreach message $failures {
    puts "$check: FAIL, $message"
}
if {[llength $failures]} {
    exit 1
}
puts "$check: PASS, $corner corner, $mode mode of $top"
