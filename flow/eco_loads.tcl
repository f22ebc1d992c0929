# ====================================================================
# eco_loads.tcl    Slack through the start nets that an ECO loads
# ====================================================================

# For each net of ECO_LOAD_NETS (one name a line, as the patch plan's
# joins name them) the session times every setup endpoint reached
# through the net at the slow corner and writes the net, its driver,
# the register or port behind the driver's buffers, its fanout, and the
# slack of each endpoint reached. Run on a start layout it gives the margin that the new
# load may take; run on the patched layout with the same names it gives
# what the load took.

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set nets {}
set channel [open $::env(ECO_LOAD_NETS)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend nets $line }
}
close $channel

# The register or port behind a chain of buffers, so that the same
# signal can be found in another layout, whose buffer names differ
proc root_of {pin} {
    for {set step 0} {$step < 20} {incr step} {
        if {[get_property $pin is_port]} { return [get_full_name $pin] }
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUF|HB)} $master]} { return [get_full_name $pin] }
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set upstream ""
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $input]] {
            if {[get_property $other direction] eq "output"} { set upstream $other }
        }
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects $input]] {
            if {[get_property $port direction] eq "input"} { set upstream $port }
        }
        if {$upstream eq ""} { return [get_full_name $pin] }
        set pin $upstream
    }
    return [get_full_name $pin]
}

set out [open $::env(ECO_LOAD_REPORT) w]
puts $out "# net NAME DRIVER MASTER ROOT FANOUT ENDPOINTS, then one line per endpoint: ENDPOINT SLACK_PS"
set missing 0
foreach name $nets {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        puts $out "net $name - - - - missing"
        incr missing
        continue
    }
    set driver ""
    set fanout 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { incr fanout }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver $port } else { incr fanout }
    }
    if {$driver eq ""} {
        puts $out "net $name - - - $fanout undriven"
        incr missing
        continue
    }
    set master [expr {[get_property $driver is_port] ? "port" : [get_property [get_property $driver instance] ref_name]}]
    set paths [find_timing_paths -through $net -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100000]
    puts $out [format "net %s %s %s %s %d %d" $name [get_full_name $driver] $master [root_of $driver] $fanout \
        [llength $paths]]
    foreach path $paths {
        puts $out [format "  %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $out
puts "eco_loads: [llength $nets] nets, $missing missing"
if {$missing > 0} { exit 1 }
