# ====================================================================
# finish.tcl    Routed design checks, final views and parasitics
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set final $::env(FINAL_DIR)/$design
file mkdir $::env(FINAL_DIR)

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# Cells made by script after the grid, such as the scan flops, have
# their supply pins on no net until the global connections are applied
global_connect

check_placement
drt::check_drc -output_file $reports/finish_drc.rpt
check_antennas -report_file $reports/finish_antenna.rpt

# --------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def

# The netlist for simulation leaves out fill, decap and tap cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
        if {[string match $pattern $master]} { lappend physical $master }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final.v

# --------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------

set cells 0
set slvt 0
set markers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $physical} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
set drc [open $reports/finish_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $drc
set summary [open $reports/finish_summary.txt w]
puts $summary [format "cells %d, SLVT %.1f%%, router markers %d" $cells [expr {100.0 * $slvt / $cells}] $markers]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
