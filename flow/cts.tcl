# ====================================================================
# cts.tcl    Clock trunk, trees, their balancing and repair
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
#
# A macro clock pin that a clock gate drives, where that gate's clock
# input is on the clock port net, is found here too: the gate's clock
# input leaves the net, the gate's output net gets no tree of its own,
# and once the tree stands the gate is hung where the macro's registers
# are, with the leaf buffer between the gate and the pin.
set macro_pins {}
set macro_gates {}

# The clock gate that alone drives a macro clock pin, with its clock
# input on the port net, or nothing
proc macro_clock_gate {iterm port_net} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match $::env(CLOCK_GATE_CELLS) [[$driver getMaster] getName]]} {
        return ""
    }
    if {[llength [$net getITerms]] != 2} { return "" }
    set clock [$driver findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getName] ne $port_net} {
        return ""
    }
    return $driver
}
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
        set port_net [get_full_name [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]]
        if {[[$iterm getNet] getName] ne $port_net} {
            set gate [macro_clock_gate $iterm $port_net]
            if {$gate eq ""} {
                puts "note: [get_full_name $pin] is not on the clock port net and stays where it is"
                continue
            }
            lappend macro_pins [list [$inst getName] $pin_name $registers [$gate getName]]
            dict set macro_gates [$gate getName] [[$iterm getNet] getName]
            [$gate findITerm $::env(CLOCK_GATE_CLOCK_PIN)] disconnect
            puts "macro clock [get_full_name $pin]: behind clock gate [$gate getName]"
            continue
        }
        lappend macro_pins [list [$inst getName] $pin_name $registers ""]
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
    if {[dict exists $macro_gates [$inst getName]]} continue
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
# Clock arrivals
# --------------------------------------------------------------------

# Read as the clock check reads them: late rising edge, slow corner
set_propagated_clock [all_clocks]
set clock_name $::env(CLOCK_PORT)

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock late] \
                && $clock eq $::clock_name} {
            return $late
        }
    }
    return ""
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : ""}
}

# --------------------------------------------------------------------
# Tree edits
# --------------------------------------------------------------------

proc clock_input {inst} {
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    if {[llength $inputs] == 1} { return $inputs }
    return [get_pins -quiet -of_objects $inst -filter "lib_pin_name==$::env(CLOCK_GATE_CLOCK_PIN)"]
}

proc is_clock_gate {inst} {
    string match $::env(CLOCK_GATE_CELLS) [get_property $inst ref_name]
}

proc net_driver {net} {
    set pin [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    expr {$pin eq "" ? "" : [$pin instance]}
}

proc cells_above {net} {
    set cells {}
    while {[set driver [net_driver $net]] ne ""} {
        lappend cells $driver
        set input [clock_input $driver]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
    }
    return $cells
}

proc centre_um {box} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# One level nearer the root, never into the trunk or past a clock gate
set trunk_names [lmap cell $trunk_cells { get_full_name $cell }]

proc move_up {pin} {
    set driver [net_driver [get_nets -of_objects $pin]]
    if {$driver eq "" || [get_full_name $driver] in $::trunk_names || [is_clock_gate $driver]} {
        return ""
    }
    set upper [get_full_name [get_nets -of_objects [clock_input $driver]]]
    set block [ord::get_db_block]
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect [$block findNet $upper]
    return $upper
}

# The new buffer's input becomes the sink on the tree
proc buffer_in_front {pin cell beside name} {
    set box [[[ord::get_db_block] findInst [get_full_name $beside]] getBBox]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [centre_um $box] \
        -buffer_name $name -net_name $name]
    get_pins -of_objects $buffer -filter "direction==input"
}

# --------------------------------------------------------------------
# Clock gate branches
# --------------------------------------------------------------------

# The tree builder hangs some clock gates on loaded leaf nets as if they
# were registers, and others on the root net, and their registers landed
# up to 50 ps from the rest. The branch furthest outside CTS_GATE_WINDOW
# of the mean is moved one step at a time: a late gate gets a buffer of
# its own beside the driver of its net, fed from the net above, and an
# early gate a buffer in front. A step that brings no registers into the
# window, or widens the spread of all registers by over 1 ps, is taken
# back, since a load added high in the tree delays every branch below.
proc branch_registers {gate} {
    set pins {}
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [$pin instance]
            if {[is_clock_gate $cell]} {
                if {[get_property $pin lib_pin_name] ne $::env(CLOCK_GATE_CLOCK_PIN)} continue
            } elseif {[get_property $pin is_register_clock]} {
                lappend pins $pin
                continue
            } elseif {[llength [get_pins -of_objects $cell -filter "direction==input"]] != 1} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend nets $next }
            }
        }
    }
    return $pins
}

proc register_arrivals {pins} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
    }
    return $arrivals
}

# Mean, spread, and the sum of the times by which registers lie outside
# the window
proc spread_figures {arrivals} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set outside 0.0
    foreach value $values {
        set outside [expr {$outside + max(0.0, abs($value - $mean) - $::env(CTS_GATE_WINDOW))}]
    }
    list $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $outside
}

proc take_back {head buffer net} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $buffer]]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        $iterm disconnect
    }
    set iterm [[$block findInst [get_full_name [$head instance]]] findITerm [get_property $head lib_pin_name]]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    odb::dbInst_destroy $inst
    if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
}

set clock_net [get_full_name [get_nets -of_objects $clock_port]]
set gates {}
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
    set gate [get_cells [$inst getName]]
    set head [get_pins -of_objects $gate -filter "lib_pin_name==$::env(CLOCK_GATE_CLOCK_PIN)"]
    set net [get_nets -quiet -of_objects $head]
    if {$net eq ""} continue
    set above [cells_above $net]
    set top [lindex $above end]
    if {$top eq "" || [get_full_name [get_nets -of_objects [clock_input $top]]] ne $clock_net} continue
    if {1 in [lmap cell $above { is_clock_gate $cell }]} continue
    set pins [lmap pin [branch_registers $gate] { get_full_name $pin }]
    if {[llength $pins]} {
        dict set gates [$inst getName] [list $head $pins]
    }
}

set register_pins [all_registers -clock_pins -rise_clock [get_clocks $clock_name]]
set arrivals [register_arrivals $register_pins]
lassign [spread_figures $arrivals] mean spread outside
puts [format "clock gates: registers spread over %.1f ps before the branches are moved" $spread]
set refused {}
set steps 0
for {set trial 0} {$trial < 60} {incr trial} {
    set name ""
    set offset 0.0
    dict for {gate entry} $gates {
        if {[dict exists $refused $gate]} continue
        set branch [lmap pin [lindex $entry 1] {
            expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}
        }]
        if {[llength $branch] == 0} continue
        set branch_offset [expr {[tcl::mathop::+ {*}$branch] / [llength $branch] - $mean}]
        if {abs($branch_offset) > max($::env(CTS_GATE_WINDOW), abs($offset))} {
            lassign [list $gate $branch_offset] name offset
        }
    }
    if {$name eq ""} break
    lassign [dict get $gates $name] head pins
    set net [get_full_name [get_nets -of_objects $head]]
    if {$offset > 0} {
        set driver [net_driver [get_nets -of_objects $head]]
        if {[move_up $head] eq ""} {
            dict set refused $name 1
            continue
        }
        set new_head [buffer_in_front $head [get_property $driver ref_name] $driver clock_gate_tap]
        set action "given a buffer of its own"
    } else {
        set new_head [buffer_in_front $head [lindex $::env(CTS_BUFFERS) 0] [get_cells $name] clock_gate_delay]
        set action "given a buffer in front"
    }
    set trial_arrivals [register_arrivals $register_pins]
    lassign [spread_figures $trial_arrivals] trial_mean trial_spread trial_outside
    if {$trial_outside < $outside - 1.0 && $trial_spread <= $spread + 1.0} {
        puts [format "clock gate %s: %+.1f ps from the mean, %s, registers spread over %.1f ps" \
            $name $offset $action $trial_spread]
        dict set gates $name [list $new_head $pins]
        lassign [list $trial_arrivals $trial_mean $trial_spread $trial_outside] arrivals mean spread outside
        incr steps
    } else {
        take_back $head [$new_head instance] $net
        dict set refused $name 1
    }
}
legalize
lassign [spread_figures [register_arrivals $register_pins]] mean spread
puts [format "clock gates: %d steps, registers spread over %.1f ps around a mean of %.1f ps" $steps $spread $mean]

# --------------------------------------------------------------------
# Macro leaf buffers
# --------------------------------------------------------------------

# Each macro clock pin gets a leaf buffer of its own beside the pin, on
# the net above the registers it exchanges data with, never behind their
# clock gate, and is then held to MACRO_CLOCK_WINDOW of their mean.
proc parent_net {register} {
    set pin [lindex [get_pins -of_objects [get_cells $register] -filter "is_clock==1"] 0]
    if {$pin eq ""} { return "" }
    set chain {}
    set gated -1
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        lappend chain [get_full_name $net]
        set cell [net_driver $net]
        if {$cell eq ""} break
        if {[is_clock_gate $cell]} {
            set gated [expr {[llength $chain] - 1}]
        }
        set input [clock_input $cell]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
    }
    set ungated [lrange $chain [expr {$gated + 1}] end]
    set level [expr {$gated < 0 ? 1 : 0}]
    return [lindex $ungated [expr {min($level, [llength $ungated] - 1)}]]
}

# 1 um outside the macro edge that holds the pin, so that the buffer
# joins the region there
proc beside_macro {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [centre_um [$iterm getBBox]] x y
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($micron)}
    }] x0 y0 x1 y1
    set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {$x0 - 1.0}] }
        1 { set x [expr {$x1 + 1.0}] }
        2 { set y [expr {$y0 - 1.0}] }
        3 { set y [expr {$y1 + 1.0}] }
    }
    list $x $y
}

set macros {}
set gated_leaves {}
foreach entry $macro_pins {
    lassign $entry inst_name pin_name registers gate_name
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
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$gate_name eq ""} {
        $iterm connect [$block findNet $parent]
    } else {
        [[$block findInst $gate_name] findITerm $::env(CLOCK_GATE_CLOCK_PIN)] connect [$block findNet $parent]
    }

    set pin [get_pins $inst_name/$pin_name]
    set leaf [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $pin \
        -location [beside_macro $iterm] -buffer_name clock_macro -net_name clock_macro]
    set targets [lmap register $registers {
        lindex [get_pins -of_objects [get_cells $register] -filter "is_clock==1"] 0
    }]
    if {[llength $targets] == 0} { set targets $register_pins }
    # Behind a gate, the gate's clock input is the head that moves
    set head [get_pins -of_objects $leaf -filter "direction==input"]
    if {$gate_name ne ""} {
        set head [get_pins $gate_name/$::env(CLOCK_GATE_CLOCK_PIN)]
        dict set gated_leaves $inst_name/$pin_name 1
    }
    dict set macros $inst_name/$pin_name [list $pin $leaf $head $targets $parent 1]
}

proc macro_offsets {} {
    legalize
    estimate_parasitics -placement
    set offsets {}
    dict for {name entry} $::macros {
        lassign $entry pin leaf head targets
        dict set offsets $name [expr {[clock_arrival $pin] - [mean_arrival $targets]}]
    }
    return $offsets
}

# A late pin moves up one level, an early one gets another buffer beside
# the driver of its net, and the leaf buffer is sized last
proc balance_macros {} {
    global macros
    for {set round 1} {$round <= 6} {incr round} {
        set offsets [macro_offsets]
        set moves 0
        dict for {name entry} $macros {
            lassign $entry pin leaf head targets parent buffers
            set offset [dict get $offsets $name]
            if {abs($offset) <= $::env(MACRO_CLOCK_WINDOW)} continue
            if {$offset > 0} {
                set upper [move_up $head]
                if {$upper eq ""} continue
                set parent $upper
                set action "moved up to $upper"
            } else {
                set head [buffer_in_front $head $::env(MACRO_CLOCK_BUFFER) \
                    [net_driver [get_nets -of_objects $head]] clock_macro]
                incr buffers
                set action "given another buffer"
            }
            dict set macros $name [list $pin $leaf $head $targets $parent $buffers]
            puts [format "macro clock %s: %+.1f ps from its registers, %s" $name $offset $action]
            incr moves
        }
        if {$moves == 0} break
    }

    dict for {name entry} $macros {
        set leaf [lindex $entry 1]
        set best [list [expr {abs([dict get [macro_offsets] $name])}] [get_property $leaf ref_name]]
        if {[lindex $best 0] <= $::env(MACRO_CLOCK_WINDOW) / 2.0} continue
        # A leaf behind a macro clock gate keeps at least the strength of
        # MACRO_CLOCK_BUFFER, the leaf of an ungated macro pin (review
        # item L1), so it is sized among that cell and the larger ones
        set sizes $::env(CTS_BUFFERS)
        if {[dict exists $::gated_leaves $name]} {
            set sizes [lrange $sizes [lsearch -exact $sizes $::env(MACRO_CLOCK_BUFFER)] end]
        }
        foreach cell $sizes {
            if {$cell eq [lindex $best 1]} continue
            replace_cell $leaf $cell
            set offset [expr {abs([dict get [macro_offsets] $name])}]
            if {$offset < [lindex $best 0]} { set best [list $offset $cell] }
        }
        replace_cell $leaf [lindex $best 1]
    }

    set offsets [macro_offsets]
    dict for {name entry} $macros {
        lassign $entry pin leaf head targets parent buffers
        set offset [dict get $offsets $name]
        puts [format "macro clock %s: %d registers, on %s through %d buffers, leaf %s, %+.1f ps from their mean" \
            $name [llength $targets] $parent $buffers [get_property $leaf ref_name] $offset]
        if {abs($offset) > 1.5 * $::env(MACRO_CLOCK_WINDOW)} {
            puts [format "note: macro clock %s stays %+.1f ps from its registers" $name $offset]
        }
    }
}

balance_macros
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

# The repair sizes the registers beside the macros, which moved their
# mean by up to 11 ps, so the macro clock pins are balanced once more
# and hold repaired again
unset_dont_touch [get_cells clock_macro*]
balance_macros
set_dont_touch [get_cells clock_macro*]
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
