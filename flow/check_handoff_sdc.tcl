# ====================================================================
# check_handoff_sdc.tcl    Port slacks of one hand-off SDC and corner
# ====================================================================

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

# The project's own SDC picks its reference registers from the arrivals,
# so there the parasitics come first. A hand-off SDC needs no tree.
if {$::env(CHECK_TREE_BUILT)} {
    set ::clock_tree_built 1
    read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Session settings of the sign-off's timing
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# --------------------------------------------------------------------
# Worst path of every end
# --------------------------------------------------------------------

set table [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    puts $table [join [list port [get_full_name $port]] \t]
}
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set end [$path pin]
        puts $table [join [list slack $side [$path check_role] [$end is_top_level_port] \
            [format %.6f [expr {[$path slack] * 1e9}]] [get_full_name $end] \
            [get_full_name [get_property $path startpoint]]] \t]
    }
}
puts $table end
close $table
