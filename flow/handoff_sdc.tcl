# ====================================================================
# handoff_sdc.tcl    Hand-off parasitics and port budget references
# ====================================================================

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, and the router's own
# extraction leaves them out. These are the platform's figures
# (setRC.tcl), in ohms, as the sign-off's extraction takes them.
if {$::env(HANDOFF_STEP) eq "parasitics"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(HANDOFF_SPEF)
    exit
}

# --------------------------------------------------------------------
# The sign-off's reference registers, one corner a session
# --------------------------------------------------------------------

# The sign-off times one corner a session, and its helper takes at each
# corner the register nearest that corner's mean arrival. This session
# loads one corner as the sign-off does and writes the helper's pick of
# each clock.
if {$::env(HANDOFF_STEP) eq "corner_references"} {
    foreach lib $::env(HANDOFF_LIBS_$::env(HANDOFF_CORNER)) { read_liberty $lib }
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_MODE_SDC)
    set chosen [open $::env(HANDOFF_CHOSEN) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $chosen [list [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]]
    }
    close $chosen
    exit
}

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
}
foreach corner $corners { read_spef -corner $corner $::env(HANDOFF_SPEF) }

# --------------------------------------------------------------------
# Reference registers
# --------------------------------------------------------------------

# With all three corners loaded, the helper takes for each clock the
# register nearest the mean arrival at every corner, so that one named
# pin serves the whole hand-off SDC. Under the rule "signoff", the
# register is the one nearest, at every corner and on the early and the
# late side, to the register that the sign-off takes at that corner, so
# that a mean lying between two groups of leaves can't set the corners'
# references apart by the width of the gap.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# {corner_min seconds corner_max seconds} of a register's rising clock
proc clock_edges {clock pin} {
    set found {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            lassign $key name corner edge
            if {$name eq $clock && $edge eq "rise"} { dict set found ${corner}_$side $time }
        }
    }
    return $found
}

# The sign-off's picks at each corner, {clock {corner pin}}
set signoff_picks {}
if {$::env(HANDOFF_REFERENCE) eq "signoff"} {
    foreach corner $corners {
        set channel [open $::env(HANDOFF_CHOSEN_$corner)]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line clock pin
            dict set signoff_picks $clock $corner $pin
        }
        close $channel
    }
} elseif {$::env(HANDOFF_REFERENCE) ne "mean"} {
    error "HANDOFF_REFERENCE is '$::env(HANDOFF_REFERENCE)': mean or signoff"
}

set picks [open $::env(HANDOFF_PICKS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set means [lmap corner $corners { format %.1f [mean_clock_arrival $clock $corner] }]
    set rule {}
    if {$::env(HANDOFF_REFERENCE) eq "signoff"} {
        if {![dict exists $signoff_picks $clock]} { error "no sign-off pick of $clock" }
        set targets {}
        foreach corner $corners {
            if {![dict exists $signoff_picks $clock $corner]} { error "no sign-off pick of $clock at $corner" }
            set target [get_pins [dict get $signoff_picks $clock $corner]]
            if {[llength $target] != 1} { error "sign-off pick [dict get $signoff_picks $clock $corner] not found" }
            dict set targets $corner [clock_edges $clock $target]
        }
        lassign [::clock_arrival::measure $clock] name registers
        set ranked {}
        foreach register [dict keys $registers] {
            set edges [clock_edges $clock $register]
            set off 0.0
            foreach corner $corners {
                foreach side {min max} {
                    set side_key ${corner}_$side
                    if {![dict exists $edges $side_key] || ![dict exists $targets $corner $side_key]} {
                        set off Inf
                        break
                    }
                    set off [expr {max($off, abs([dict get $edges $side_key] - [dict get $targets $corner $side_key]))}]
                }
            }
            if {$off ne "Inf"} { lappend ranked [list $off [get_full_name $register] $register] }
        }
        if {![llength $ranked]} { error "no register of $clock has an arrival at every corner" }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
        set rule [list signoff [format %.1f [sta::time_sta_ui $off]] [dict get $signoff_picks $clock]]
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set times {}
    foreach corner $corners {
        if {![dict exists $arrival $clock $corner]} { error "no arrival of $clock at [get_full_name $pin] at $corner: $arrival" }
        lappend times $corner [format %.1f [sta::time_sta_ui [dict get $arrival $clock $corner]]]
    }
    set row [list $clock [get_full_name $pin] $times [concat {*}[lmap corner $corners mean $means { list $corner $mean }]]]
    puts $picks [concat $row $rule]
}
close $picks
