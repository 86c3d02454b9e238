#!/usr/bin/env tclsh
# Approved cell list of the SG13G2 kit, derived from its Liberty
#
#   tclsh scripts/approved_cells.tcl [-kit DIR] [-out DIR]

set kit [file join $env(PDK_ROOT) ihp-sg13g2]
set out build/cells
foreach {option value} $argv {
    switch -- $option {
        -kit { set kit $value }
        -out { set out $value }
        default { puts stderr "unknown option $option"; exit 2 }
    }
}

# Liberty reader
# The kit writes one statement a line, so a line-wise reader with a group stack is enough.
# Only what the rules need is kept: per cell its area, the kit's own flags, pins and
# sequential groups at cell level (those inside test_cell are the scan-off view).
proc read_liberty {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text "" text

    set cells [dict create]
    set stack {}
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\((.*)\)\s*\{} $line -> group name]} {
            set name [string trim [lindex [split $name ,] 0] " \""]
            lappend stack $group
            set depth [llength $stack]
            if {$group eq "cell" && $depth == 2} {
                set cell $name
                dict set cells $cell [dict create area 0 flags {} pins {} sequential {} test_cell 0]
            } elseif {$cell ne "" && $depth == 3 && $group in {ff latch statetable}} {
                dict set cells $cell sequential $group [dict create]
                set sequence $group
            } elseif {$cell ne "" && $depth == 3 && $group eq "test_cell"} {
                dict set cells $cell test_cell 1
            } elseif {$cell ne "" && $depth == 3 && $group eq "pin"} {
                set pin $name
                dict set cells $cell pins $pin [dict create]
            }
            if {[string index $line end] eq "\}"} { set stack [lrange $stack 0 end-1] }
            continue
        }
        if {$line eq "\}" || [string match "\}*" $line]} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set depth [llength $stack]
            if {$group eq "cell" && $depth == 1} { set cell "" }
            if {$group eq "pin" && $depth == 2} { set pin "" }
            continue
        }
        if {$cell eq "" || ![regexp {^(\w+)\s*:\s*"?(.*?)"?\s*;$} $line -> key value]} continue
        set depth [llength $stack]
        set group [lindex $stack end]
        if {$depth == 2} {
            if {$key eq "area"} {
                dict set cells $cell area $value
            } elseif {$key in {dont_use is_filler_cell is_decap_cell clock_gating_integrated_cell}} {
                dict set cells $cell flags $key $value
            }
        } elseif {$depth == 3 && $group eq "pin" && $pin ne ""} {
            dict set cells $cell pins $pin $key $value
        } elseif {$depth == 3 && $group in {ff latch}} {
            dict set cells $cell sequential $group $key $value
        }
    }
    return $cells
}

# Boolean functions
# A function is turned into a Tcl expression over 0 and 1 and tabulated.
proc function_inputs {function pins} {
    set used {}
    foreach pin $pins {
        if {[regexp "(^|\[^A-Za-z0-9_\])${pin}(\[^A-Za-z0-9_\]|$)" $function]} { lappend used $pin }
    }
    return $used
}

proc evaluate {function values} {
    set expression $function
    foreach pin [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]] {
        regsub -all "(^|\[^A-Za-z0-9_\])${pin}(?!\[A-Za-z0-9_\])" $expression "\\1[dict get $values $pin]" expression
    }
    set expression [string map {* & + |} $expression]
    return [expr "($expression) ? 1 : 0"]
}

proc truth_table {function inputs} {
    set rows {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        for {set bit 0} {$bit < $count} {incr bit} {
            dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
        }
        lappend rows [evaluate $function $values]
    }
    return $rows
}

# True when two of the inputs select one of the other four, as a four-to-one multiplexer.
proc is_mux4 {function inputs} {
    if {[llength $inputs] != 6} { return 0 }
    set table [truth_table $function $inputs]
    foreach select_a $inputs {
        foreach select_b $inputs {
            if {$select_a eq $select_b} continue
            set data [lsearch -all -inline -not -regexp $inputs "^($select_a|$select_b)\$"]
            set chosen {}
            foreach {a b} {0 0 1 0 0 1 1 1} {
                set match ""
                foreach candidate $data {
                    set same 1
                    for {set row 0} {$row < 64} {incr row} {
                        set values {}
                        foreach input $inputs bit {0 1 2 3 4 5} { dict set values $input [expr {($row >> $bit) & 1}] }
                        if {[dict get $values $select_a] != $a || [dict get $values $select_b] != $b} continue
                        if {[lindex $table $row] != [dict get $values $candidate]} { set same 0; break }
                    }
                    if {$same} { set match $candidate; break }
                }
                if {$match eq "" || $match in $chosen} { set chosen {}; break }
                lappend chosen $match
            }
            if {[llength $chosen] == 4} { return 1 }
        }
    }
    return 0
}

# Cell shape
# kind: buffer, inverter, gate, flop, latch, clock_gate, tristate, keeper, tie, physical
proc describe {name cell} {
    set pins [dict get $cell pins]
    set inputs {}
    set outputs {}
    set inouts {}
    dict for {pin attributes} $pins {
        if {![dict exists $attributes direction]} continue
        switch -- [dict get $attributes direction] {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
            inout { lappend inouts $pin }
        }
    }
    set flags [dict get $cell flags]
    set sequential [dict get $cell sequential]
    set drive 0
    regexp {_(\d+)$} $name -> drive
    set shape [dict create inputs $inputs outputs $outputs drive $drive function "" used {} \
        three_state 0 scan [dict get $cell test_cell] set_and_clear 0]

    foreach pin $outputs {
        if {[dict exists $pins $pin three_state]} { dict set shape three_state 1 }
        if {[dict exists $pins $pin function] && [dict get $shape function] eq ""} {
            dict set shape function [dict get $pins $pin function]
        }
    }

    if {[dict exists $flags clock_gating_integrated_cell]} {
        dict set shape kind clock_gate
    } elseif {[dict exists $sequential ff]} {
        set ff [dict get $sequential ff]
        dict set shape set_and_clear [expr {[dict exists $ff clear] && [dict exists $ff preset]}]
        dict set shape kind flop
    } elseif {[dict exists $sequential latch] || [dict exists $sequential statetable]} {
        dict set shape kind latch
    } elseif {[dict get $shape three_state]} {
        dict set shape kind tristate
    } elseif {[llength $inouts] && ![llength $outputs]} {
        dict set shape kind keeper
    } elseif {![llength $outputs]} {
        dict set shape kind physical
    } elseif {[dict get $shape function] in {0 1}} {
        dict set shape kind tie
    } else {
        set function [dict get $shape function]
        set used [function_inputs $function $inputs]
        dict set shape used $used
        set table [truth_table $function $used]
        if {[llength $used] == 1 && $table eq {0 1}} {
            dict set shape kind buffer
        } elseif {[llength $used] == 1 && $table eq {1 0}} {
            dict set shape kind inverter
        } else {
            dict set shape kind gate
        }
    }
    return $shape
}

# Removal rules of the approved list, in the order of the requirements
set rules {
    four_input_gate  "four-input gates"
    four_input_mux   "four-input multiplexers"
    tristate         "tri-state cells"
    keeper           "bus keepers for tri-state nets"
    latch            "latches other than the clock gates"
    delay            "delay cells"
    set_reset_scan   "the set-reset scan flip-flop"
    drive_16         "drive-16 buffers and inverters"
}

proc removal_rule {name shape} {
    set kind [dict get $shape kind]
    set used [dict get $shape used]
    if {$kind eq "gate" && [llength $used] == 4} { return four_input_gate }
    if {$kind eq "gate" && [is_mux4 [dict get $shape function] $used]} { return four_input_mux }
    if {$kind eq "tristate"} { return tristate }
    if {$kind eq "keeper"} { return keeper }
    if {$kind eq "latch"} { return latch }
    # Liberty shows a delay cell as a plain buffer, so it is known by the kit's name
    if {$kind eq "buffer" && [string match *dlygate* $name]} { return delay }
    if {$kind eq "flop" && [dict get $shape scan] && [dict get $shape set_and_clear]} { return set_reset_scan }
    if {$kind in {buffer inverter} && [dict get $shape drive] == 16} { return drive_16 }
    return ""
}

# Kit views
set liberty_dir [file join $kit libs.ref sg13g2_stdcell lib]
set lef_path [file join $kit libs.ref sg13g2_stdcell lef sg13g2_stdcell.lef]
set liberty_files [lsort [glob -nocomplain -directory $liberty_dir sg13g2_stdcell_*.lib]]
if {![llength $liberty_files]} {
    puts stderr "no Liberty found under $liberty_dir"
    exit 1
}

set verdicts [dict create]
set shapes [dict create]
foreach path $liberty_files {
    set cells [read_liberty $path]
    if {![dict size $cells]} {
        puts stderr "no cells read from $path"
        exit 1
    }
    dict for {name cell} $cells {
        set shape [describe $name $cell]
        set rule [removal_rule $name $shape]
        if {[dict exists $verdicts $name] && [dict get $verdicts $name] ne $rule} {
            puts stderr "$name is classed differently in [file tail $path]"
            exit 1
        }
        dict set verdicts $name $rule
        dict set shapes $name $shape
        dict lappend seen $name [file tail $path]
    }
}

# Every corner must hold the same cells, and the LEF no cell that Liberty lacks
set corner_count [llength $liberty_files]
dict for {name files} $seen {
    if {[llength $files] != $corner_count} {
        puts stderr "$name is missing from some corners: only in $files"
        exit 1
    }
}
set channel [open $lef_path]
set lef_text [read $channel]
close $channel
set lef_only {}
foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} $lef_text] {
    if {![dict exists $verdicts $name]} { lappend lef_only $name }
}

# Lists
set approved {}
set removed {}
dict for {name rule} $verdicts {
    if {$rule eq ""} { lappend approved $name } else { lappend removed $name }
}
set approved [lsort $approved]
set removed [lsort [concat $removed $lef_only]]

set clock_cells {}
foreach name $approved {
    set shape [dict get $shapes $name]
    if {[dict get $shape kind] in {buffer inverter} && [dict get $shape drive] in {4 8}} {
        lappend clock_cells $name
    }
}
set clock_gates {}
foreach name $approved {
    if {[dict get $shapes $name kind] eq "clock_gate"} { lappend clock_gates $name }
}

file mkdir $out
proc write_list {path names} {
    set channel [open $path w]
    foreach name $names { puts $channel $name }
    close $channel
}
write_list [file join $out approved.txt] $approved
write_list [file join $out dont_use.txt] $removed
write_list [file join $out clock_cells.txt] $clock_cells

# Report
set channel [open [file join $out report.txt] w]
puts $channel "Approved cells of the SG13G2 kit"
puts $channel ""
puts $channel "kit        $kit"
foreach path $liberty_files { puts $channel "liberty    [file tail $path]" }
puts $channel "lef        [file tail $lef_path]"
puts $channel ""
puts $channel [format "%-40s %5d" "kit cells" [dict size $verdicts]]
puts $channel [format "%-40s %5d" "removed" [llength $removed]]
puts $channel [format "%-40s %5d" "kept" [llength $approved]]
puts $channel ""
puts $channel "Removed by rule"
foreach {rule label} $rules {
    set names {}
    dict for {name verdict} $verdicts { if {$verdict eq $rule} { lappend names $name } }
    puts $channel [format "  %-38s %3d  %s" $label [llength $names] [join [lsort $names] " "]]
}
if {[llength $lef_only]} {
    puts $channel [format "  %-38s %3d  %s" "in the LEF without Liberty" [llength $lef_only] [join $lef_only " "]]
}
puts $channel ""
puts $channel "Kept"
foreach kind {gate buffer inverter flop clock_gate tie physical} {
    set names {}
    foreach name $approved { if {[dict get $shapes $name kind] eq $kind} { lappend names $name } }
    puts $channel [format "  %-12s %3d  %s" $kind [llength $names] [join $names " "]]
}
puts $channel ""
puts $channel "Clock nets"
puts $channel "  buffers and inverters  [join $clock_cells { }]"
puts $channel "  clock gates            [join $clock_gates { }]"
close $channel

puts "approved cells: [llength $approved] kept, [llength $removed] removed of [dict size $verdicts] ([file join $out approved.txt])"
