# ====================================================================
# stage_open.tcl    Opens a layout stage at both corners
# ====================================================================

set design   $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set reports  $::env(STAGE_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Libraries and database
# --------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

read_db $::env(STAGE_IN)

set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

# --------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------

source $platform/setRC.tcl

# The platform gives clock wires 51 ohm/um, a lower-layer figure. The
# tree is routed on M5 and above, so it is estimated with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
if {![info exists sdc_file]} {
    set sdc_file $::env(FUNC_SDC)
}

# The port budgets take their reference register from the clock
# arrivals at reading time, so the parasitics come first. A SPEF is read
# again after the constraints, whose loads it would otherwise miss.
set spef ""
if {[info exists ::env(STAGE_SPEF)]} {
    set spef $::env(STAGE_SPEF)
}
if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} elseif {$::clock_tree_built} {
    estimate_parasitics -placement
}

read_sdc $sdc_file

if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

foreach hook {PNR_HOOKS LAYOUT_HOOK} {
    if {[info exists ::env($hook)] && [file exists $::env($hook)]} {
        source $::env($hook)
    }
}

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]

proc legalize {} {
    join_regions
    detailed_placement
}

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

proc report_corners {file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
                -group_path_count 1] 0]
            set worst [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
                incr count
            }
            puts $channel [format "%-5s %-5s  worst %9s ps   tns %11.1f ps   %6d failing ends" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
        }
    }
    close $channel
}
