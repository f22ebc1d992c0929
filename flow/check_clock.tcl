# ====================================================================
# check_clock.tcl    Clock insertion delay, skew and macro hold
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set clock        $::env(CLOCK_PORT)
set max_latency  $::env(CLOCK_MAX_LATENCY)
set max_skew     $::env(CLOCK_MAX_SKEW)

# Extracted parasitics where a SPEF is given, else placement estimates
set parasitics [expr {$spef ne "" ? "extracted" : "estimated from placement"}]

# --------------------------------------------------------------------
# Latency of every sink at the slow corner
# --------------------------------------------------------------------

# The late arrival of the rising edge, derates included, as read from
# report_arrival, so that the figure is the timer's own.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late] \
                && $name eq $::clock} {
            return $late
        }
    }
    return ""
}

# Spare flops are left out, because their clock pins are tied low
# until a fix takes them
set spare_flops [lmap cell [get_cells -quiet spare_*] {
    expr {[get_property $cell is_sequential] ? $cell : [continue]}
}]
set sinks [lmap pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin}
}]
set latency {}
set unclocked {}
foreach pin $sinks {
    set arrival [rise_arrival $pin slow]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set latency [get_full_name $pin] $arrival
}

# A macro clock pin left off the tree would be missing above, so the
# macros' clock pins are found from their timing arcs as well
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins {}
    foreach edge [get_timing_edges -of_objects [get_cells [$inst getName]]] {
        if {[$edge role] in {setup hold "Reg Clk to Q"}} {
            dict set clock_pins [get_full_name [$edge from_pin]] 1
        }
    }
    foreach name [dict keys $clock_pins] {
        if {[dict exists $latency $name]} continue
        set arrival [rise_arrival [get_pins $name] slow]
        if {$arrival eq ""} {
            lappend unclocked $name
        } else {
            dict set latency $name $arrival
        }
    }
}

set failed 0
if {[dict size $latency] == 0} {
    puts "check_clock: no sink of $clock has a clock arrival"
    exit 1
}

set earliest ""
set latest ""
foreach {name arrival} $latency {
    if {$earliest eq "" || $arrival < [dict get $latency $earliest]} { set earliest $name }
    if {$latest eq "" || $arrival > [dict get $latency $latest]} { set latest $name }
}
set insertion [dict get $latency $latest]
set skew [expr {$insertion - [dict get $latency $earliest]}]
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]

# --------------------------------------------------------------------
# Macro clock pins against their neighbours
# --------------------------------------------------------------------

set macro_lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set prefix "[get_full_name [get_cells [$inst getName]]]/"
    foreach {name arrival} $latency {
        if {[string first $prefix $name] != 0} continue
        lappend macro_lines [format "  %-44s %8.1f ps   %+7.1f ps from the mean" \
            $name $arrival [expr {$arrival - $mean}]]
    }
}

# --------------------------------------------------------------------
# Hold at the macro inputs, fast corner
# --------------------------------------------------------------------

set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        lappend macro_inputs $pin
    }
}
set hold_worst ""
set hold_count 0
set hold_failing 0
if {[llength $macro_inputs]} {
    foreach path [find_timing_paths -path_delay min -corner fast -to $macro_inputs \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        incr hold_count
        if {$slack < 0} { incr hold_failing }
        if {$hold_worst eq "" || $slack < $hold_worst} { set hold_worst $slack }
    }
}

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set insertion_result [expr {$insertion <= $max_latency ? "pass" : "FAIL"}]
set skew_result [expr {$skew <= $max_skew ? "pass" : "FAIL"}]
# A macro clock pin off balance shows first as a hold miss at the
# macro's inputs
if {$insertion_result eq "FAIL" || $skew_result eq "FAIL" || [llength $unclocked] || $hold_failing
        || $hold_worst eq ""} {
    set failed 1
}

set report [list]
lappend report "Clock $clock at the slow corner, [dict size $latency] sinks, parasitics $parasitics"
if {[llength $spare_flops]} {
    lappend report "Spare flops left out: [llength $spare_flops], clock pins tied low"
}
lappend report ""
lappend report [format "  %-20s %8.1f ps   limit %5.1f ps   %s   (%s)" \
    "insertion delay" $insertion $max_latency $insertion_result $latest]
lappend report [format "  %-20s %8.1f ps   limit %5.1f ps   %s   (%s)" \
    "skew" $skew $max_skew $skew_result $earliest]
lappend report [format "  %-20s %8.1f ps" "mean latency" $mean]
lappend report ""
lappend report "Macro clock pins"
lappend report {*}$macro_lines
lappend report ""
if {$hold_worst eq ""} {
    lappend report "Hold at the macro inputs, fast corner: no timed input"
} else {
    lappend report [format "Hold at the macro inputs, fast corner: worst %.1f ps, %d of %d inputs failing" \
        $hold_worst $hold_failing $hold_count]
}
if {[llength $unclocked]} {
    lappend report ""
    lappend report "Sinks without a clock arrival: [llength $unclocked]"
    foreach name [lrange $unclocked 0 19] { lappend report "  $name" }
}
lappend report ""
lappend report [expr {$failed ? "check_clock: FAIL" : "check_clock: pass"}]

set channel [open $reports/check_clock.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
exit $failed
