# ====================================================================
# report_timing.tcl    Slack, paths by unit, area and threshold mix
# ====================================================================

set report_dir $::env(REPORTS_DIR)

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt

# Worst slack of each path group, and total negative slack by the
# capturing clock
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    puts [format "slack: %-6s %8.1f ps at %s" $clock_name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# --------------------------------------------------------------------
# Critical endpoints by start and end unit
# --------------------------------------------------------------------

proc unit_of {name} {
    global regions
    set name [string map {\\ {}} $name]
    foreach region $regions {
        lassign $region unit prefixes
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { return $unit }
        }
    }
    if {[string first / $name] < 0} { return port }
    return top
}

set critical [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(REPORT_SLACK)]
set pairs {}
set tns {}
foreach path $critical {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $pairs $key]} { dict set pairs $key [list 0 0 1e9 {} {}] }
    lassign [dict get $pairs $key] count failing worst worst_from worst_to
    incr count
    if {$slack < 0} {
        incr failing
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
        dict set tns $clock_name [expr {[expr {[dict exists $tns $clock_name] ? [dict get $tns $clock_name] : 0.0}] + $slack}]
    }
    if {$slack < $worst} { lassign [list $slack $from $to] worst worst_from worst_to }
    dict set pairs $key [list $count $failing $worst $worst_from $worst_to]
}
dict for {clock total} $tns { puts [format "tns: %-6s %10.1f ps" $clock $total] }

set table [open $report_dir/place_units.txt w]
puts $table "Endpoints under $::env(REPORT_SLACK) ps of setup slack, by the units of start and end"
puts $table [format "%-22s %6s %7s %8s   %s" "start -> end" ends failing "wns ps" "worst path"]
foreach entry [lsort -real -index 1 [lmap {key value} $pairs { list $key [lindex $value 2] $value }]] {
    lassign $entry key worst value
    lassign $value count failing worst from to
    puts $table [format "%-22s %6d %7d %8.1f   %s -> %s" $key $count $failing $worst $from $to]
}
close $table
puts "timing: [llength $critical] endpoints under $::env(REPORT_SLACK) ps, by unit in place_units.txt"

# --------------------------------------------------------------------
# Area, cells and threshold mix
# --------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "area: %d cells, %.1f um2 of cells and taps, %.1f um2 of macros, utilization %.1f%%, SLVT %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / $cells}]]
