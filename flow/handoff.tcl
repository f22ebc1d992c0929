# ====================================================================
# handoff.tcl    Timing view of one corner, and the LEF abstract
# ====================================================================

set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN)

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the SoC level
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(FINAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets take their reference register from the clock
# arrivals, so the parasitics come first, and again after the loads
set ::clock_tree_built 1
read_spef $::env(FINAL_SPEF)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
