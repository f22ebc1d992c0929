# ====================================================================
# route.tcl    Global route, repair, fill, antennas and detailed route
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose

# --------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------

# Shift paths get their hold repair here too, as after the tree
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
legalize
check_placement

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# The repairs moved cells and added some, so the nets are routed again
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion_final.rpt \
    -verbose

estimate_parasitics -global_routing
report_corners $reports/route_global_slack.txt

# Routes and macro outlines for the congestion picture
proc microns {box} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / double($micron)}]
    }
}

write_global_route_segments $reports/route_segments.txt
set outlines [open $reports/route_boxes.txt w]
puts $outlines "die [microns [[ord::get_db_block] getDieArea]]"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $outlines "macro [$inst getName] [microns [$inst getBBox]]"
    }
}
close $outlines

# --------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------

# Fillers go in before detailed routing, so that the router sees every
# shape of the decap cells.
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(TAP_CELL) [[$inst getMaster] getName]]} { incr taps }
}
if {$taps == 0} {
    error "route: the placed design has no $::env(TAP_CELL) tap cells"
}
filler_placement $::env(FILL_CELLS)
check_placement

# --------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------

check_antennas -report_file $reports/route_antenna_global.rpt
if {[ant::antenna_violation_count] > 0} {
    if {$::env(DIODE_CELL) eq ""} {
        error "route: antenna violations and no diode cell to repair them"
    }
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
}

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

check_antennas -report_file $reports/route_antenna.rpt

# --------------------------------------------------------------------
# Database
# --------------------------------------------------------------------

write_db $::env(STAGE_OUT)
