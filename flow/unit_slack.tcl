# ====================================================================
# unit_slack.tcl    Worst routed slack of each unit's endpoints
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

# Units by the path prefixes of their cells, as the floorplan names them
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach {unit prefixes} $::env(UNIT_PREFIXES) {
        foreach prefix [split $prefixes ,] {
            if {[string first $prefix $name] == 0} { return $unit }
        }
    }
    if {[string first / $name] < 0} { return port }
    return top
}

set rows {}
foreach corner {slow fast} {
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 200] {
            set unit [unit_of [get_full_name [get_property $path endpoint]]]
            set key [list $unit $corner $side]
            set slack [get_property $path slack]
            if {![dict exists $rows $key] || $slack < [dict get $rows $key]} { dict set rows $key $slack }
        }
    }
}

set channel [open $::env(UNIT_SLACK_REPORT) w]
puts $channel "Worst slack in ps of each unit's endpoints, mode func; endpoints over 200 ps are left out"
puts $channel [format "%-9s %11s %11s %11s %11s" unit "setup SS" "hold SS" "setup FF" "hold FF"]
set units [lsort -unique [lmap key [dict keys $rows] { lindex $key 0 }]]
foreach unit $units {
    set cells {}
    foreach {corner side} {slow max slow min fast max fast min} {
        set key [list $unit $corner $side]
        lappend cells [expr {[dict exists $rows $key] ? [format %.1f [dict get $rows $key]] : "-"}]
    }
    puts $channel [format "%-9s %11s %11s %11s %11s" $unit {*}$cells]
}
close $channel

# --------------------------------------------------------------------
# Clock-gate enables
# --------------------------------------------------------------------

# Every clock gate's enable is timed at SS against the gate's own clock
# arrival, which lies ahead of its registers'; its worst setup slack is
# listed by unit, with the gate it belongs to
set gate_rows {}
set gate_count 0
set untimed {}
foreach cell [get_cells -hierarchical *] {
    if {![string match $::env(CLOCK_GATE_CELLS) [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/$::env(CLOCK_GATE_ENABLE_PIN)]
    if {$pin eq ""} continue
    incr gate_count
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend untimed [get_full_name $cell]
        continue
    }
    set slack [get_property $path slack]
    set unit [unit_of [get_full_name $cell]]
    if {![dict exists $gate_rows $unit] || $slack < [lindex [dict get $gate_rows $unit] 0]} {
        dict set gate_rows $unit [list $slack [get_full_name $cell] [get_full_name [get_property $path startpoint]]]
    }
}

set channel [open $::env(UNIT_SLACK_REPORT) a]
puts $channel ""
puts $channel "Worst setup slack in ps at SS of the clock-gate enables ($gate_count gates), by unit"
puts $channel [format "%-9s %9s  %-52s %s" unit "slack" gate "from"]
foreach unit [lsort [dict keys $gate_rows]] {
    lassign [dict get $gate_rows $unit] slack gate from
    puts $channel [format "%-9s %9.1f  %-52s %s" $unit $slack $gate $from]
}
foreach gate $untimed {
    puts $channel "untimed: $gate"
}
close $channel
if {[llength $untimed]} {
    puts "unit_slack: [llength $untimed] clock-gate enables untimed"
    exit 1
}
