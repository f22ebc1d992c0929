# ====================================================================
# check_views.tcl    Flat port timing of one corner
# ====================================================================

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# --------------------------------------------------------------------
# Clocks and port paths
# --------------------------------------------------------------------

set table [open $::env(CHECK_OUT) w]
foreach clock [all_clocks] {
    puts $table [join [list clock [get_name $clock] [format %.4f [expr {[$clock period] * 1e12}]]] \t]
}

# Inputs give their worst slack from an edge at the clock port, at a
# register. A path through the APB read mux to an output port is the
# model's combinational arc, not its setup or hold: in the derivative the
# apb_psel to apb_pslverr path had less hold slack than any register.
# Outputs give their latest and earliest arrival after that edge from a
# register. Both searches are held to registers, since in ECO 2 the
# hundred worst paths to some APB outputs all started at input ports,
# and a search that skipped them afterwards found no register path.
set registers [all_registers]

# An input's setup and hold also end at the enables of integrated clock
# gates (their clock-gating checks), which the timing model counts into
# the input's arcs: in the low-power build the worst setup of apb_penable
# and apb_psel is at a gate's enable, whose clock comes about 60 ps before
# its registers'.
set input_ends $registers
foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~$::env(CHECK_GATE_CELLS)"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_clock]} { lappend input_ends $pin }
    }
}
foreach pattern $::env(CHECK_INPUTS) {
    foreach port [get_ports $pattern] {
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach path [find_timing_paths -path_delay $side -${edge}_from $port -to $input_ends \
                        -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
                    puts $table [join [list input [get_full_name $port] $edge $side \
                        [format %.4f [expr {[$path slack] * 1e12}]] [get_name [get_property $path endpoint_clock]]] \t]
                }
            }
        }
    }
}
# Paths from the inputs are the model's combinational arcs, and a search
# from every register was too slow, so the inputs are cut off here
set_false_path -from [all_inputs -no_clocks]
foreach pattern $::env(CHECK_OUTPUTS) {
    foreach port [get_ports $pattern] {
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach path [find_timing_paths -path_delay $side -${edge}_to $port \
                        -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
                    if {[[get_property $path startpoint] is_top_level_port]} {
                        error "check_views: the path to $port starts at an input port"
                    }
                    puts $table [join [list output [get_full_name $port] $edge $side \
                        [format %.4f [expr {[$path data_arrival_time] * 1e12}]] \
                        [get_name [get_property $path startpoint_clock]]] \t]
                }
            }
        }
    }
}
puts $table end
close $table
