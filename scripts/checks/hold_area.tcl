# Area of hold-repair buffers over a level's cell area

proc fail {message} {
    puts "check-hold-area: FAIL, $message"
    exit 1
}

# Hold repair names its buffers hold1, hold2 and so on. The number must follow
# directly, so that registers such as hold_count are never taken for them.
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {hold[0-9]+}}]
set limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

if {![info exists ::env(HOLD_LAYOUT)]} {
    fail "HOLD_LAYOUT is not set"
}
set layout $::env(HOLD_LAYOUT)
if {![file readable $layout]} {
    fail "cannot read $layout"
}
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    if {![info exists ::env(HOLD_LEFS)] || ![llength $::env(HOLD_LEFS)]} {
        fail "a DEF needs its LEFs in HOLD_LEFS"
    }
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]

# Names that synthesis gave
# An instance that the synthesized netlist already holds is never counted as a
# hold buffer, whatever its name.
set synthesized {}
if {[info exists ::env(HOLD_NETLIST)] && $::env(HOLD_NETLIST) ne ""} {
    set channel [open $::env(HOLD_NETLIST)]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        dict set synthesized [string trimleft $name \\] 1
    }
}

# Cell area without fill, decap, taps and blocks
set cell_area 0.0
set cells 0
set hold_area 0.0
set holds 0
set kept 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[string match BLOCK* $type] || [string match PAD* $type] || $type in {CORE_SPACER CORE_WELLTAP COVER RING}
        || [string match -nocase *decap* $name] || [string match -nocase *fill* $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp "^(?:$pattern)\$" [$inst getName]]} {
        if {[dict exists $synthesized [$inst getName]]} {
            incr kept
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        incr holds
        dict incr by_master $name
    }
}
if {$cells == 0} {
    fail "no standard cell in $layout"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-28s %s" design [$block getName]]
puts [format "%-28s %d" cells $cells]
puts [format "%-28s %.1f um2" "cell area" $cell_area]
puts [format "%-28s %d" "hold buffers" $holds]
puts [format "%-28s %.1f um2" "hold buffer area" $hold_area]
puts [format "%-28s %.2f %% (limit %.1f %%)" share $share $limit]
dict for {name count} $by_master {
    puts [format "  %-26s %d" $name $count]
}
if {$kept} {
    puts "$kept instances match '$pattern' but come from the netlist, and are not counted"
}
if {$share > $limit} {
    fail [format "hold buffers take %.2f %% of the cell area of %s" $share [$block getName]]
}
puts [format "check-hold-area: PASS, %.2f %% of the cell area of %s" $share [$block getName]]
