# ====================================================================
# eco_cones.tcl    Slack of the APB cones that ECO 2 changes
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set report [open $::env(ECO_CONES_REPORT) w]
set inputs [get_ports $::env(ECO_CONES_INPUTS)]

# --------------------------------------------------------------------
# Each output from the APB inputs, slow corner
# --------------------------------------------------------------------

puts $report [format "%-16s %-16s %10s %10s" output "worst start" "slack ps" "arrival ps"]
foreach output $::env(ECO_CONES_OUTPUTS) {
    set path [lindex [find_timing_paths -from $inputs -to [get_ports $output] -path_delay max -corner slow \
        -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        puts $report [format "%-16s %-16s %10s %10s" $output none - -]
        continue
    }
    set start [get_full_name [$path startpoint]]
    puts $report [format "%-16s %-16s %10.1f %10.1f" $output $start [sta::time_sta_ui [$path slack]] \
        [sta::time_sta_ui [$path data_arrival_time]]]
    puts "eco_cones: $output [format %.1f [sta::time_sta_ui [$path slack]]] ps from $start"
}

# --------------------------------------------------------------------
# Worst path of each output, in full
# --------------------------------------------------------------------

close $report
foreach output $::env(ECO_CONES_OUTPUTS) {
    report_checks -from $inputs -to [get_ports $output] -path_delay max -corner slow \
        -fields {input_pins slew cap} -digits 1 >> $::env(ECO_CONES_REPORT)
}
