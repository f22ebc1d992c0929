# ====================================================================
# cts.tcl    Clock trunk, clock trees and repair after them
# ====================================================================

set ::clock_tree_built 0
source [file join [file dirname [info script]] stage_open.tcl]

set block [ord::get_db_block]
set micron [[$block getDb] getDbuPerMicron]

# --------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked
# far from their registers. Their clock pins leave the clock net here
# and come back on leaf buffers of their own once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        set inputs {}
        set outputs {}
        foreach edge [get_timing_edges -from $pin] {
            set to [$edge to_pin]
            if {[get_property $to direction] eq "input"} {
                lappend inputs [get_full_name $to]
            } else {
                lappend outputs [get_full_name $to]
            }
        }
        set registers {}
        if {[llength $inputs]} {
            lappend registers {*}[get_fanin -to [get_pins [lsort -unique $inputs]] -startpoints_only -only_cells]
        }
        if {[llength $outputs]} {
            lappend registers {*}[get_fanout -from [get_pins [lsort -unique $outputs]] -endpoints_only -only_cells]
        }
        set registers [lsort -unique [lmap reg $registers {
            expr {[get_property $reg is_sequential] ? [get_full_name $reg] : [continue]}
        }]]
        set pin_name [lindex [split [get_full_name $pin] /] end]
        set iterm [$inst findITerm $pin_name]
        if {[[$iterm getNet] getName] ne [get_full_name [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]]} {
            puts "note: [get_full_name $pin] is not on the clock port net and stays where it is"
            continue
        }
        lappend macro_pins [list [$inst getName] $pin_name $registers]
        $iterm disconnect
    }
}
puts "macro clock pins: [llength $macro_pins]"

# --------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------

# The tap sits at the centroid of the registers of the units named in
# TAP_UNITS, or of every clk register where none of them is found.
proc centre_of {cells} {
    set x 0.0
    set y 0.0
    foreach cell $cells {
        lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set count [llength $cells]
    list [expr {$x / $count}] [expr {$y / $count}]
}

set clock_port [get_ports $::env(CLOCK_PORT)]
set registers [all_registers -cells -clock [get_clocks $::env(CLOCK_PORT)]]
set tap_registers {}
foreach reg $registers {
    set name [get_full_name $reg]
    foreach pattern $::env(TAP_UNITS) {
        if {[string match $pattern $name]} {
            lappend tap_registers $reg
            break
        }
    }
}
if {[llength $tap_registers] == 0} {
    puts "note: no register matches TAP_UNITS, the tap goes to the centroid of all [llength $registers]"
    set tap_registers $registers
}
lassign [centre_of $tap_registers] tap_x tap_y

set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# North from the pin first, then east along M6 to the tap
set rise [expr {abs($tap_y - $port_y)}]
set run  [expr {abs($tap_x - $port_x)}]
set length [expr {$rise + $run}]
set stages [expr {max(1, int(ceil($length / ($::env(TRUNK_STEP) * $micron))))}]
puts [format "trunk: %.1f um from (%.1f %.1f) to the tap at (%.1f %.1f), %d buffers" \
    [expr {$length / $micron}] [expr {$port_x / $micron}] [expr {$port_y / $micron}] \
    [expr {$tap_x / $micron}] [expr {$tap_y / $micron}] $stages]

create_ndr -name clock_trunk \
    -width   [list M6:M7 $::env(TRUNK_WIDTH)] \
    -spacing [list M6:M7 $::env(TRUNK_SPACING)]

# Each buffer goes in right after the driver of the net that keeps the
# sinks, so the chain grows from the pin towards the tap
set sink_net [get_full_name [get_nets -of_objects $clock_port]]
set trunk_cells {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $rise} {
        set x $port_x
        set y [expr {$port_y + ($tap_y > $port_y ? 1 : -1) * $along}]
    } else {
        set x [expr {$port_x + ($tap_x > $port_x ? 1 : -1) * ($along - $rise)}]
        set y $tap_y
    }
    set cell [expr {$stage == $stages ? $::env(TAP_BUFFER) : $::env(TRUNK_BUFFER)}]
    set buffer [insert_buffer -buffer_cell $cell -net $sink_net \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    set sink_net [get_full_name [get_nets -of_objects \
        [get_pins -of_objects $buffer -filter "direction==output"]]]
    lappend trunk_cells $buffer
}
set tap_net $sink_net

set trunk_nets {}
foreach buffer $trunk_cells {
    foreach pin [get_pins -of_objects $buffer] {
        lappend trunk_nets [get_full_name [get_nets -of_objects $pin]]
    }
}
foreach net [lsort -unique $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch $trunk_cells
legalize

# --------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------

set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend gated_nets [[$iterm getNet] getName]
        }
    }
}
puts "clock gates: [llength $gated_nets]"

set tree_options [list \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -max_skew                     $::env(CTS_MAX_SKEW) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]

# A tree is built only on the nets listed, so the trunk stays as it is.
# The trees behind the clock gates come first: the tree from the tap
# then sees the time behind each gate and balances its registers
# against the ungated ones. Built in one call, the gated registers
# came about 100 ps after the rest.
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
}
clock_tree_synthesis -clk_nets [list $tap_net] {*}$tree_options

foreach clock $::env(OTHER_CLOCK_PORTS) {
    clock_tree_synthesis -clk_nets [get_full_name [get_nets -of_objects [get_ports $clock]]] {*}$tree_options
}

# --------------------------------------------------------------------
# Macro leaf buffers
# --------------------------------------------------------------------

# Each macro clock pin is joined to the net one level above the leaves
# of the registers it exchanges data with, through a buffer of its own
# beside the pin, so that it arrives with those registers. The walk up
# passes clock gates, so that a macro never hangs behind one.
proc clock_input {inst} {
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    if {[llength $inputs] == 1} { return $inputs }
    return [get_pins -quiet -of_objects $inst -filter "lib_pin_name==$::env(CLOCK_GATE_CLOCK_PIN)"]
}

proc parent_net {register} {
    set pin [lindex [get_pins -of_objects [get_cells $register] -filter "is_clock==1"] 0]
    if {$pin eq ""} { return "" }
    set chain {}
    set gated -1
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        lappend chain [get_full_name $net]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} { break }
        set cell [$driver instance]
        if {[string match $::env(CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
            set gated [expr {[llength $chain] - 1}]
        }
        set input [clock_input $cell]
        if {$input eq ""} { break }
        set net [get_nets -of_objects $input]
    }
    set ungated [lrange $chain [expr {$gated + 1}] end]
    set level [expr {$gated < 0 ? 1 : 0}]
    return [lindex $ungated [expr {min($level, [llength $ungated] - 1)}]]
}

foreach entry $macro_pins {
    lassign $entry inst_name pin_name registers
    set inst [$block findInst $inst_name]
    set votes {}
    foreach register $registers {
        set net [parent_net $register]
        if {$net ne ""} { dict incr votes $net }
    }
    if {[dict size $votes] == 0} {
        dict set votes $tap_net 1
        puts "note: $inst_name/$pin_name exchanges data with no register, so it hangs on the tap"
    }
    set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set iterm [$inst findITerm $pin_name]
    $iterm connect [$block findNet $parent]

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
    set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
        -load_pins [get_pins $inst_name/$pin_name] \
        -location [list $pin_x $pin_y] \
        -buffer_name clock_macro -net_name clock_macro]
    puts [format "macro clock %s/%s: %d registers, on %s" $inst_name $pin_name \
        [llength $registers] $parent]
}
set_dont_touch [get_cells clock_macro*]
legalize

# --------------------------------------------------------------------
# Timing after the tree
# --------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# Shift paths from each flop to the next get their hold repair in the
# same pass, so scan_en is left free while repairing.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
legalize
check_placement

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement

# --------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------

report_corners $reports/cts_slack.txt
report_clock_skew -setup -corner slow > $reports/cts_skew.txt
report_clock_latency -corner slow     > $reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

write_db $::env(STAGE_OUT)
