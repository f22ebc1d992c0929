# ====================================================================
# timing.tcl    Routed timing of one mode at both corners
# ====================================================================

set mode $::env(TIMING_MODE)
set sdc_file $::env([string toupper $mode]_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

report_corners $reports/timing_${mode}.txt

set channel [open $reports/timing_${mode}.txt a]
puts $channel ""
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $reports/timing_${mode}.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $reports/timing_${mode}.txt
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} > $reports/timing_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -fields {slew cap fanout} > $reports/timing_${mode}_${corner}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_limits.txt
