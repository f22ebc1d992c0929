# ====================================================================
# route.tcl    Fill, antennas and detailed route
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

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
