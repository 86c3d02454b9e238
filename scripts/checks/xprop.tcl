#!/usr/bin/env tclsh
# Unknown values on halibut's control outputs after reset, in a four-state simulation

package require json

proc fail {message} {
    puts "check-xprop: FAIL, $message"
    exit 1
}

set simulate ""
set work build/checks/xprop
set design designs/halibut.json
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -simulate { set simulate [lindex $argv [incr i]] }
        -work { set work [lindex $argv [incr i]] }
        -design { set design [lindex $argv [incr i]] }
        -netlist { lappend netlists [lindex $argv [incr i]] }
        default { fail "unknown option $word" }
    }
}
if {$simulate eq ""} {
    fail "no simulator command (-simulate)"
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set here [file dirname [file normalize [info script]]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

# Design sources
# The RTL that the design description lists, unless netlists are named
set files {}
set macros {}
if {[file exists $design]} {
    set channel [open $design]
    set description [json::json2dict [read $channel]]
    close $channel
    foreach entry [dict get $description files] {
        if {[file exists $entry]} {
            lappend files $entry
        } else {
            lappend files {*}[lsort [glob -nocomplain $entry]]
        }
    }
    if {[dict exists $description macros]} {
        set macros [dict get $description macros]
    }
} else {
    set files [lsort [glob -nocomplain rtl/*_pkg.sv]]
    foreach path [lsort [glob -nocomplain rtl/*.sv]] {
        if {$path ni $files} {
            lappend files $path
        }
    }
}
set sources [expr {[llength $netlists] ? $netlists : $files}]

# Kit models
# The memories' behavioural core is chosen by FUNCTIONAL, without their timing checks.
set models [list [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v] \
                 [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]]
foreach macro $macros {
    set path [file join $kit sg13g2_sram verilog $macro.v]
    if {[file exists $path]} {
        lappend models $path
    }
}
lappend models [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v]

foreach path [concat $sources $models] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

file mkdir $work
set list_path [file join $work files.f]
set channel [open $list_path w]
puts $channel "+define+FUNCTIONAL"
foreach path [concat $sources $models [list [file join $here xprop_tb.sv]]] {
    puts $channel [file normalize $path]
}
close $channel

# Simulation
set log_path [file join $work xprop.log]
set status [catch {exec sh -c "$simulate $list_path" > $log_path 2>@1}]
set channel [open $log_path]
set log [read $channel]
close $channel
foreach line [split $log \n] {
    if {[string match -nocase *xprop:* $line]} {
        puts $line
    }
}
if {$status == 0 && [regexp -line {^xprop: pass} $log]} {
    puts "check-xprop: PASS ([llength $sources] design files)"
    exit 0
}
if {![regexp -line {xprop: } $log]} {
    puts [join [lrange [split [string trimright $log] \n] end-20 end] \n]
    puts "check-xprop: FAIL, the simulation did not run to its end (see $log_path)"
} else {
    puts "check-xprop: FAIL (see $log_path)"
}
exit 1
