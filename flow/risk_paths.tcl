# ====================================================================
# risk_paths.tcl    Worst paths of the risk classes at one corner
# ====================================================================

# --------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------

foreach lef $::env(RISK_LEFS) { read_lef $lef }
foreach lib $::env(RISK_LIBS) { read_liberty $lib }
read_verilog $::env(RISK_NETLIST)
link_design $::env(RISK_DESIGN)
read_spef $::env(RISK_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(RISK_SDC) { source $sdc }

# The sign-off times recovery, removal and gated clock checks as well,
# so each endpoint here meets the same checks as in its lists
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set facts   [open $::env(RISK_FACTS) w]
set details [open $::env(RISK_DETAILS) w]

proc emit {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

# --------------------------------------------------------------------
# Object selection
# --------------------------------------------------------------------

# Leaf instances by full name, read once, since every class selects
# its registers by a regular expression on the names
set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} { lappend leaf_cells [get_full_name $cell] $cell }
}

proc cells_named {pattern} {
    set found {}
    foreach {name cell} $::leaf_cells { if {[regexp $pattern $name]} { lappend found $cell } }
    return $found
}

# A selector is empty (no restriction) or one of
#   cells REGEX, pins REGEX PIN, ports REGEX DIRECTION, clocks NAME..., objects TYPE:NAME...
proc select {selector} {
    set rest [lassign $selector kind]
    switch -- $kind {
        cells   { set found [cells_named [lindex $rest 0]] }
        pins    {
            set found {}
            set cells [cells_named [lindex $rest 0]]
            if {[llength $cells]} { set found [get_pins -quiet -of_objects $cells -filter "name == [lindex $rest 1]"] }
        }
        ports   {
            set found {}
            lassign $rest pattern direction
            foreach port [get_ports *] {
                if {[regexp $pattern [get_full_name $port]] && [get_property $port direction] eq $direction} { lappend found $port }
            }
        }
        clocks  { set found [get_clocks -quiet $rest] }
        objects {
            set found {}
            foreach object $rest {
                regexp {^([a-z]+):(.*)$} $object -> type name
                switch -- $type {
                    ports     { set one [get_ports -quiet $name] }
                    clocks    { set one [get_clocks -quiet $name] }
                    pins      { set one [get_pins -quiet $name] }
                    cells     -
                    instances { set one [get_cells -quiet $name] }
                    nets      { set one [get_nets -quiet $name] }
                    default   { error "unknown object type $type in $object" }
                }
                if {[llength $one] != 1} { return {} }
                lappend found {*}$one
            }
        }
        default { error "unknown selector $kind" }
    }
    return $found
}

# The words -from, -through and -to that a query adds; empty when any
# selector that was given matched nothing
proc bounds {from through to} {
    set words {}
    foreach {option selector} [list -from $from -through $through -to $to] {
        if {![llength $selector]} continue
        set objects [select $selector]
        if {![llength $objects]} { return {} }
        lappend words $option $objects
    }
    return [list ok $words]
}

# --------------------------------------------------------------------
# Path file cells
# --------------------------------------------------------------------

# Synthesis leaves the read multiplexers in the engine's own logic, so
# the path file is taken as its named cells plus the combinational fan-in
# of the readers' operand registers.
set queries [open $::env(RISK_QUERIES)]
set lines [split [read $queries] \n]
close $queries

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

set pathfile_named {}
set pathfile_logic {}
foreach line $lines {
    if {[lindex $line 0] ne "pathfile"} continue
    lassign $line - named readers
    set pathfile_named [cells_named $named]
    foreach cell [get_fanin -to [select $readers] -flat -only_cells] {
        if {![dict exists $registers [get_full_name $cell]]} { lappend pathfile_logic $cell }
    }
}

set pathfile_names {}
foreach cell [concat $pathfile_named $pathfile_logic] { dict set pathfile_names [get_full_name $cell] 1 }
set pathfile_pins [get_pins -of_objects [concat $pathfile_named $pathfile_logic]]
emit pathfile [llength $pathfile_named] [llength $pathfile_logic] [llength $pathfile_pins]

# --------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 2

proc worst {ends} {
    set best ""
    foreach end $ends {
        if {$best eq "" || [get_property $end slack] < [get_property $best slack]} { set best $end }
    }
    return $best
}

proc start_name {end} { get_full_name [get_property $end startpoint] }
proc end_name {end} { get_full_name [get_property $end endpoint] }
proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]} }

foreach line $lines {
    if {[lindex $line 0] ne "path"} continue
    lassign $line - key side from through to

    set words [bounds $from $through $to]
    if {![llength $words]} {
        emit unmatched $key $side
        continue
    }
    set end [worst [find_timing_paths {*}[lindex $words 1] -path_delay $side -group_path_count 1]]
    if {$end eq ""} {
        emit none $key $side
        continue
    }

    emit path $key $side [get_property $end slack] [start_name $end] [end_name $end] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [$end check_role]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set cell "port"
        set inside 0
        if {![$pin is_top_level_port]} {
            set instance [$pin instance]
            set cell [get_property $instance ref_name]
            set inside [dict exists $pathfile_names [get_full_name $instance]]
        }
        emit point $key $side $name $cell [get_property $point arrival] $inside
    }

    sta::redirect_string_begin
    sta::report_path_end $end
    puts $details "==== $key $side\n[sta::redirect_string_end]"

    # The endpoint's own worst path, over every start and group, which
    # the sign-off lists for each endpoint. The next search frees the
    # path ends of the last one, so nothing reads $end after it.
    set pin [get_property $end endpoint]
    set own [worst [find_timing_paths -to $pin -path_delay $side -group_path_count 1]]
    emit endpoint $key $side [get_property $own slack] [start_name $own]
}

# --------------------------------------------------------------------
# Exceptions against the path file
# --------------------------------------------------------------------

# Min and max with unconstrained paths, so that a hold false path is
# still seen to match what its setup side bounds
proc endpoint_count {words} {
    set names {}
    foreach end [find_timing_paths {*}$words -path_delay min_max -unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        dict set names [end_name $end] 1
    }
    return [dict size $names]
}

set control [endpoint_count [list -through $pathfile_pins]]
emit control $control

foreach line $lines {
    if {[lindex $line 0] ne "exception"} continue
    lassign $line - key from through to

    set words [bounds $from $through $to]
    if {![llength $words]} {
        emit unmatched $key exception
        continue
    }
    set words [lindex $words 1]
    emit exception $key [endpoint_count $words] [endpoint_count [concat $words [list -through $pathfile_pins]]]
}

emit done
close $facts
close $details
