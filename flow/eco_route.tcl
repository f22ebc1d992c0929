# ====================================================================
# eco_route.tcl    Routes an ECO's nets among held special nets
# ====================================================================

# A scratch session on the DEF in which every net but the ECO's is a
# special net with its wires as fixed shapes, so that the router can
# neither move nor rip up any of them
set_thread_count $::env(THREADS)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH)

set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set routed [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : [$net getName]} }]
puts "eco_route: [llength $routed] nets to route, $cells cells"

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -guide_file $::env(ECO_REPORTS)/eco_route_$::env(ECO_GROUP).guide -verbose

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc_$::env(ECO_GROUP).rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

check_antennas -report_file $::env(ECO_REPORTS)/eco_route_antenna_$::env(ECO_GROUP).rpt
set antennas [ant::antenna_violation_count]
set markers 0
set drc [open $::env(ECO_REPORTS)/eco_route_drc_$::env(ECO_GROUP).rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $drc
if {[llength [$block getInsts]] != $cells} {
    error "eco_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
puts "eco_route: router markers $markers, antenna violations $antennas"
if {$antennas > 0} {
    error "eco_route: antenna violations on the ECO's nets"
}

write_def $::env(ECO_ROUTED)
