# Insertion delay and skew at the registers, one corner a session

set check check-clocks
source [file join [file dirname [info script]] setting.tcl]

set top [setting CLOCK_TOP]
set corner [setting CLOCK_CORNER]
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

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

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
        close $out
        fail [format "%s reaches its %d sinks within %.3f ns: the clock has no tree" $name $count $high]
    }
}
close $out
puts [exec cat $table]
if {!$lines} {
    fail "no clock reaches a register of $top"
}
puts "check-clocks: PASS, $corner corner of $top"
