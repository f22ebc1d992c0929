# ====================================================================
# place.tcl    Timing-driven placement, repair and legalization
# ====================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLAN)

set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair and port buffers join no region. Before each legalization every
# such cell that lies in a region's box joins that region's group, so
# that the legalizer keeps it where it was put.
proc adopt_new_cells {} {
    global block
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach candidate $boxes {
            lassign $candidate x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "regions: $adopted new cells joined the region they lie in"
}

# --------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------

buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# --------------------------------------------------------------------
# Electrical and timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_design

adopt_new_cells
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# --------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------

adopt_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

write_db  $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v
