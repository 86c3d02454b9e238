# Synthesis of one level on the approved cells, at the slow corner
#
#   gatesyn tools/synth.tcl -top NAME -sdc FILE -out DIR [-reset PORT].. [-blackbox MODULE]..
#                           [-macro NAME].. [-keep_ports MODULE].. [-cells DIR] [-threads N] -- RTL..

set top ""
set sdc ""
set out ""
set cells build/cells
set threads 4
set resets {}
set blackboxes {}
set macros {}
set kept {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top { set top [lindex $argv [incr i]] }
        -sdc { set sdc [lindex $argv [incr i]] }
        -out { set out [lindex $argv [incr i]] }
        -cells { set cells [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        -reset { lappend resets [lindex $argv [incr i]] }
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -macro { lappend macros [lindex $argv [incr i]] }
        -keep_ports { lappend kept [lindex $argv [incr i]] }
        -- { set sources [lrange $argv [expr {$i + 1}] end]; break }
        default { error "unknown word $word" }
    }
}
if {$top eq "" || $sdc eq "" || $out eq "" || ![llength $sources]} {
    error "synth.tcl needs -top, -sdc, -out and the RTL"
}
file mkdir $out
set_thread_count $threads

# Libraries
# The cell library comes first, since the first Liberty sets the units.
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}

# Wires from the technology LEF, in place of the Liberty wire-load model
read_lef -tech [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [file join $kit sg13g2_sram lef ${macro}.lef]
}

# Cells
# Synthesis takes no scan flip-flop for a plain register, so every register is mapped
# to sg13g2_dfrbpq, which has the pins of sg13g2_sdfrbpq less the scan pair, and the
# layout swaps it one for one. The flip-flops without a pin-compatible scan twin of
# that kind are barred. Clock gates come only from the RTL, on the scan-enabled latch.
set channel [open [file join $cells dont_use.txt]]
set barred [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel
if {[llength $barred] < 10} { error "the dont-use list in $cells is too short" }
lappend barred sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_lgcp_1
set_dont_use $barred

# Registers
# Registers keep their names, polarity and count, so that the netlist pairs with the
# RTL register by register at sign-off and in the equivalence check.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
if {[llength $resets]} { set_reset_inputs $resets }

# Modules kept whole with their ports, such as the revision's tie cells,
# which would otherwise go as constants
if {[llength $kept]} { set_keep_hierarchy -ports {*}$kept }

# Design
# The constraints source the sign-off command's SDC procedures for their port budgets.
read_rtl -top $top {*}[concat {*}[lmap module $blackboxes { list -blackbox $module }]] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Mapping
synthesize -stages [file join $out stages]

# Reports
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_worst_slack -max -digits 3 > [file join $out worst_slack.txt]
report_checks -path_count 20 -digits 3 > [file join $out paths.txt]

# Counts: all instances, and logic without buffers and ties
set all 0
set logic 0
set flops 0
set plain_flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr all
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} continue
    incr logic
    if {[regexp {^sg13g2_s?dfrbpq_} $master]} { incr flops }
    if {[regexp {^sg13g2_(dfrbp_|sdfrbp_|sdfbbp|dlh|dll)} $master]} { incr plain_flops }
}
set channel [open [file join $out counts.txt] w]
puts $channel "cells $all"
puts $channel "logic_cells $logic"
puts $channel "scan_ready_flops $flops"
puts $channel "other_registers $plain_flops"
puts $channel "worst_slack_ns [format %.3f [worst_slack -max]]"
close $channel

# The netlist takes its place only once it is whole, since layout runs may read it.
write_netlist [file join $out $top.v.next]
