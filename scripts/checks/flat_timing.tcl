# Setup and hold across the hierarchy, each partition by its own netlist and parasitics

set check check-flat-timing
source [file join [file dirname [info script]] setting.tcl]

set top [setting FLAT_TOP]
set corners [setting FLAT_CORNERS "slow fast"]
set modes [setting FLAT_MODES]
set reports [setting FLAT_REPORTS "."]
set unannotated_limit [setting FLAT_UNANNOTATED_PCT 5]
file mkdir $reports

foreach path [concat [setting FLAT_NETLISTS] [dict values [setting FLAT_SPEF]] [dict values $modes]] {
    if {[string first %c $path] < 0 && ![file readable $path]} {
        fail "cannot read $path"
    }
}

# Libraries and netlists
foreach corner $corners {
    set libraries($corner) [setting FLAT_LIBS_$corner]
    foreach library $libraries($corner) {
        read_liberty $library
    }
}
foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
    fail "$top does not link: a module or cell has no netlist or Liberty"
}

# One scene for each mode and corner
set scenes {}
dict for {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
        lappend scenes ${mode}_$corner $corner
    }
}

# Parasitics, the top's and each partition instance's
# FLAT_SPEF pairs a module with its file. A partition's file is read for each of
# its instances, and %c in a file name stands for the corner.
dict for {module spef} [setting FLAT_SPEF] {
    if {$module eq $top} {
        set paths [list ""]
    } else {
        set paths [lmap cell [get_cells -hierarchical -filter "ref_name == $module"] {get_full_name $cell}]
        if {![llength $paths]} {
            fail "no instance of $module in $top"
        }
    }
    foreach path $paths {
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        if {[string first %c $spef] < 0} {
            read_spef {*}$where $spef
            continue
        }
        dict for {scene corner} $scenes {
            set file [string map [list %c $corner] $spef]
            if {![file readable $file]} {
                fail "cannot read $file"
            }
            read_spef -corner $scene {*}$where $file
        }
    }
}

# Nets the layout left without parasitics, such as open memory outputs, are few.
# A partition whose file was not read leaves most of its drivers bare.
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
with_output_to_variable annotation {report_parasitic_annotation}
set bare 0
regexp {Found (\d+) unannotated drivers} $annotation match bare
set bare_pct [expr {$drivers ? 100.0 * $bare / $drivers : 100.0}]
puts [format "drivers %d, %d without parasitics (%.1f %%)" $drivers $bare $bare_pct]

# Constraints as sign-off reads them, after the clock tree
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    set_mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}

# Worst slack of each scene
set failures 0
set failing {}
puts [format "%-16s %10s %10s" scene setup hold]
dict for {scene corner} $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set line [format "%-16s %10.3f %10.3f" $scene $setup $hold]
    foreach {kind delay slack} [list setup max $setup hold min $hold] {
        if {abs($slack) > 1e6} {
            append line "  no $kind path"
            incr failures
        } elseif {$slack < 0} {
            lappend failing $scene $delay
            incr failures
        }
        report_checks -scenes $scene -path_delay $delay -group_path_count 1 -digits 3 \
            -fields {slew cap fanout} > [file join $reports $scene.$kind.rpt]
    }
    puts $line
}
foreach {scene delay} $failing {
    puts "\n$scene, [expr {$delay eq "max" ? "setup" : "hold"}]:"
    report_checks -scenes $scene -path_delay $delay -slack_max 0 -format end -group_path_count 5 -digits 3
}

# Paths through the spare flip-flops that a metal change put to use, which
# the functional constraints no longer hold at 0. Each must be timed.
if {[info exists ::env(SPARE_USED)]} {
    set used_file [open $::env(SPARE_USED)]
    set used [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $used_file] ""]]
    close $used_file
    foreach name $used {
        if {![llength [get_pins -quiet $name/Q]]} {
            continue
        }
        dict for {scene corner} $scenes {
            if {![string match func_* $scene]} {
                continue
            }
            set line [format "spare %s %s" $name $scene]
            foreach {end option pin} [list into -to $name/D from -from $name/CLK] {
                foreach {kind delay} {setup max hold min} {
                    set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -scenes $scene]
                    if {![llength $paths]} {
                        append line "  no $kind path $end"
                        incr failures
                        continue
                    }
                    set slack [get_property [lindex $paths 0] slack]
                    append line [format "  %s %s %.3f" $end $kind $slack]
                    if {$slack < 0} {
                        incr failures
                    }
                    report_checks $option [get_pins $pin] -scenes $scene -path_delay $delay -digits 3 \
                        -fields {slew cap fanout} > [file join $reports $scene.$name.$end.$kind.rpt]
                }
            }
            puts $line
        }
    }
}

if {$bare_pct > $unannotated_limit} {
    fail [format "%.1f %% of the drivers have no parasitics" $bare_pct]
}
if {$failures} {
    fail "negative or missing slack in $failures checks of [dict size $scenes] scenes"
}
puts "check-flat-timing: PASS, [dict size $scenes] scenes of $top"
