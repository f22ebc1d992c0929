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
# pin serves the whole hand-off SDC.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set picks [open $::env(HANDOFF_PICKS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set means [lmap corner $corners { format %.1f [mean_clock_arrival $clock $corner] }]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set times {}
    foreach corner $corners {
        if {![dict exists $arrival $clock $corner]} { error "no arrival of $clock at [get_full_name $pin] at $corner: $arrival" }
        lappend times $corner [format %.1f [sta::time_sta_ui [dict get $arrival $clock $corner]]]
    }
    puts $picks [list $clock [get_full_name $pin] $times [concat {*}[lmap corner $corners mean $means { list $corner $mean }]]]
}
close $picks
