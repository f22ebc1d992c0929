# ====================================================================
# groute.tcl    Global route, repair on global routes and overflow gate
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

# With ROUTE_HOLD_TREE the balanced tree is held out of the repairs,
# whose cell moves can carry a clock buffer out of the region gaps
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_tree {}
if {$::env(ROUTE_HOLD_TREE)} {
    set clock_tree [hold_clock_tree]
}

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
release_clock_tree $clock_tree
legalize
check_placement

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# The repairs moved cells and added some, so the nets are routed again
file delete -force $reports/route_congestion_final.rpt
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
# Overflow gate
# --------------------------------------------------------------------

# Detailed routing starts only from a global route within capacity. The
# congestion report lists every gcell edge over its adjusted capacity.
set over 0
if {[file exists $reports/route_congestion_final.rpt]} {
    set handle [open $reports/route_congestion_final.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr over }
    }
    close $handle
}
puts "groute: $over gcell edges over the adjusted capacity"
if {$over > 0} {
    error "groute: global route overflows on $over gcell edges, see $reports/route_congestion_final.rpt"
}

write_db $::env(STAGE_OUT)
