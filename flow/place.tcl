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

source $::env(FLOW_DIR)/regions.tcl

# --------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------

buffer_ports -inputs -outputs

# With PLACE_ROUTABILITY the placer also reads its own global routes and
# swells cells where they crowd
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# --------------------------------------------------------------------
# Electrical and timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_design

join_regions
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# --------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------

join_regions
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
