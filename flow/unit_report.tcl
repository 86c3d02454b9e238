# Worst setup paths of a level by unit, at the slow corner
#
# Reads a layout database (UNIT_ODB) with the level's functional constraints
# (UNIT_SDC, at CLK_PERIOD) and the slow corner's Liberty (UNIT_LIBS), with
# parasitics estimated from placement. A database with a clock tree is timed on
# propagated clocks. With UNIT_REPAIR set, a copy in memory is repaired for
# setup first, as placement's figure of what it can reach; nothing is written
# back. For each unit, the instance name's first part, or the first two where
# the second is a generate block, the table gives the worst endpoint's slack,
# the path's start and end, and the count of failing endpoints.

foreach name {UNIT_ODB UNIT_SDC UNIT_LIBS UNIT_LEFS UNIT_TABLE} {
    if {![info exists ::env($name)]} {
        puts "unit-report: FAIL, $name is not set"
        exit 1
    }
}
foreach lef $::env(UNIT_LEFS) {
    read_lef $lef
}
foreach lib $::env(UNIT_LIBS) {
    read_liberty $lib
}
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set tree 1
        break
    }
}
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(UNIT_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(UNIT_REPAIR)] && $::env(UNIT_REPAIR) ne ""} {
    set channel [open build/cells/dont_use.txt]
    set_dont_use [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_*}
    repair_timing -setup -setup_margin 0
    estimate_parasitics -placement
}

proc unit_of {pin_name} {
    set parts [split [regsub {/[^/]*$} $pin_name ""] .]
    if {[llength $parts] < 2} {
        return "(top)"
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match g_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    return $unit
}

set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set end [get_full_name [$path endpoint]]
    set start [get_full_name [$path startpoint]]
    set unit [unit_of $end]
    if {$slack < 0} {
        dict incr failing $unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $start $end]
    }
}
set rows {}
dict for {unit entry} $worst {
    lappend rows [concat [list $unit] $entry]
}
set table [open $::env(UNIT_TABLE) w]
puts $table [format "%-36s %9s %6s  %s" unit "slack_ns" failing "start -> end"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row unit slack start end
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $table [format "%-36s %9.3f %6d  %s -> %s" $unit $slack $count $start $end]
}
close $table
puts "unit-report: [llength $rows] units in $::env(UNIT_TABLE)"
