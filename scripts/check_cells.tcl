#!/usr/bin/env tclsh
# Fails on any instance outside the approved cell list
#
#   tclsh scripts/check_cells.tcl [-list FILE] [-clock FILE] [-allow PATTERN].. [-reader COMMAND] FILE..
#
# FILE is a Verilog netlist (.v), a DEF (.def, .def.gz) or a database (.odb). A database
# is written out as DEF by the reader command first, which must be the program that
# wrote it (OpenROAD's command line). In a layout the buffers and inverters on clock
# nets must also be among the clock cells; a netlist marks no clock nets.

set list_path build/cells/approved.txt
set clock_path build/cells/clock_cells.txt
set allowed {}
set reader openroad
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -list { set list_path [lindex $argv [incr i]] }
        -clock { set clock_path [lindex $argv [incr i]] }
        -allow { lappend allowed [lindex $argv [incr i]] }
        -reader { set reader [lindex $argv [incr i]] }
        default { lappend files $word }
    }
}
if {![llength $files]} {
    puts stderr "check_cells: no file to check"
    exit 2
}
if {![file readable $list_path]} {
    puts stderr "check_cells: no approved list at $list_path (make cells)"
    exit 2
}
proc read_list {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    return $names
}
set approved [read_list $list_path]
if {[llength $approved] < 10} {
    puts stderr "check_cells: $list_path holds only [llength $approved] cells"
    exit 2
}
if {![file readable $clock_path]} {
    puts stderr "check_cells: no clock cell list at $clock_path"
    exit 2
}
set clock_cells [read_list $clock_path]

proc read_text {path} {
    if {[string match *.gz $path]} {
        return [exec gzip -dc $path]
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {master count} of every leaf instance in a structural netlist
proc netlist_masters {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    regsub -all {\mendmodule\M} $text "endmodule;" text

    set defined {}
    foreach {match name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)} $text] {
        lappend defined $name
    }
    set keywords {module endmodule input output inout wire reg logic tri supply0 supply1
        assign parameter localparam defparam always initial genvar generate endgenerate function
        endfunction task endtask specify endspecify integer real time wand wor}
    set counts [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(} \
                $statement -> master parameters instance]} continue
        if {$master in $keywords} continue
        dict incr counts $master
    }
    foreach name $defined { dict unset counts $name }
    return [list $counts {}]
}

# {master count} of the COMPONENTS section of a DEF, and of the buffers and
# inverters on its clock nets
proc def_masters {path} {
    set text [read_text $path]
    set start [regexp -indices -line {^\s*COMPONENTS\s+\d+\s*;} $text header]
    set stop [string first "END COMPONENTS" $text]
    if {!$start || $stop < 0} {
        error "$path has no COMPONENTS section"
    }
    set counts [dict create]
    set masters [dict create]
    foreach line [split [string range $text [lindex $header 1] $stop] \n] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
            dict incr counts $master
            dict set masters $instance $master
        }
    }

    set on_clock [dict create]
    if {[regexp -indices -line {^\s*NETS\s+\d+\s*;} $text header]} {
        set stop [string first "END NETS" $text [lindex $header 1]]
        set net ""
        foreach line [split [string range $text [lindex $header 1] $stop] \n] {
            if {[regexp {^\s*-\s} $line]} { set net "" }
            append net $line
            if {![string match "*;*" $line]} continue
            set head [lindex [split $net +] 0]
            if {[string match "*+ USE CLOCK*" $net]} {
                foreach {match instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
                    if {![dict exists $masters $instance]} continue
                    set master [dict get $masters $instance]
                    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} { dict set on_clock $instance $master }
                }
            }
            set net ""
        }
    }
    set clock [dict create]
    foreach master [dict values $on_clock] { dict incr clock $master }
    return [list $counts $clock]
}

proc database_masters {path reader} {
    set folder [file join [file dirname $path] check_cells.[pid]]
    file mkdir $folder
    set script [file join $folder write_def.tcl]
    set def [file join $folder [file rootname [file tail $path]].def]
    set channel [open $script w]
    puts $channel "read_db [file normalize $path]"
    puts $channel "write_def [file normalize $def]"
    close $channel
    try {
        if {[catch { exec {*}$reader -exit -no_init -no_splash $script 2>@1 } message]} {
            error "$reader could not write it as DEF: [lindex [split $message \n] end]"
        }
        set found [def_masters $def]
    } finally {
        file delete -force $folder
    }
    return $found
}

set failed 0
foreach path $files {
    if {![file readable $path]} {
        puts "FAIL $path: cannot be read"
        set failed 1
        continue
    }
    try {
        switch -glob -- $path {
            *.v - *.v.gz - *.sv { lassign [netlist_masters $path] counts clock }
            *.def - *.def.gz { lassign [def_masters $path] counts clock }
            *.odb { lassign [database_masters $path $reader] counts clock }
            default { error "unknown kind of file" }
        }
    } on error message {
        puts "FAIL $path: $message"
        set failed 1
        continue
    }

    set total 0
    set outside {}
    dict for {master count} $counts {
        incr total $count
        if {$master in $approved} continue
        set ok 0
        foreach pattern $allowed { if {[string match $pattern $master]} { set ok 1 } }
        if {!$ok} { lappend outside "$master ($count)" }
    }
    set off_clock {}
    dict for {master count} $clock {
        if {$master ni $clock_cells} { lappend off_clock "$master ($count)" }
    }
    if {$total == 0} {
        puts "FAIL $path: no instance found"
        set failed 1
    } elseif {[llength $outside] || [llength $off_clock]} {
        if {[llength $outside]} {
            puts "FAIL $path: [llength $outside] masters outside the approved list: [join [lsort $outside] {, }]"
        }
        if {[llength $off_clock]} {
            puts "FAIL $path: clock nets hold [join [lsort $off_clock] {, }], where only [join $clock_cells {, }] may stand"
        }
        set failed 1
    } else {
        set clock_count [tcl::mathop::+ 0 {*}[dict values $clock]]
        set tree [expr {[dict size $clock] ? ", $clock_count clock buffers and inverters of [join [dict keys $clock] {, }]" : ""}]
        puts "ok   $path: $total instances of [dict size $counts] masters, all approved$tree"
    }
}
exit $failed
