# ====================================================================
# eco_patch.tcl    Functional ECO on the routed start database
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set tag   $::env(ECO_TAG)
set log   [open $reports/eco_patch.txt w]

proc note {text} {
    puts "eco_patch: $text"
    puts $::log $text
}

# Names in the database escape the brackets of bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_pin {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin" }
    return $iterm
}

# --------------------------------------------------------------------
# State before the patch
# --------------------------------------------------------------------

proc signal_nets {} {
    lmap net [$::block getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------
# Cells, nets and rewired pins of the plan
# --------------------------------------------------------------------

set eco_cells {}
set eco_flops {}
set eco_unit {}
set eco_clock {}
set loosened {}

proc create_cell {name master unit} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    if {$inst eq "NULL"} { error "cell $name exists already" }
    dict set ::eco_unit [$inst getName] $unit
    return $inst
}

proc eco_cell {name master unit} {
    lappend ::eco_cells [create_cell $name $master $unit]
}

proc eco_flop {name master unit source} {
    set inst [create_cell $name $master $unit]
    lappend ::eco_flops $inst
    dict set ::eco_clock [$inst getName] $source
}

proc join_pins {net members} {
    foreach member $members {
        lassign $member cell pin
        [find_pin $cell $pin] connect $net
    }
}

proc eco_net {name args} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} { error "net $name exists already" }
    join_pins $net $args
}

# New loads on a net of the layout sit behind one small buffer where
# they would add more than a buffer's input, so that the start's paths
# through that net keep their timing. Synthesis sized the new cells for
# the new netlist's loads, and an INVx11 hung straight on a register's
# output had made a path of release 1.0 the worst of the layout.
set isolated 0
set anchors {}
set anchor_points {}

proc input_capacitance {members} {
    set total 0.0
    foreach member $members {
        lassign $member cell pin
        set master [[[find_inst $cell] getMaster] getName]
        set lib_pin [lindex [get_lib_pins $master/$pin] 0]
        set total [expr {$total + [get_property $lib_pin capacitance]}]
    }
    return $total
}

proc eco_join {name args} {
    set net [find_net $name]
    if {[input_capacitance $args] <= $::env(ECO_ISOLATE_FF)} {
        join_pins $net $args
        return
    }
    # The buffer sits beside the net's driver, in its region, so that the
    # start net gains no wire. A driver outside every region (a reset
    # synchronizer, a port or its buffer) leaves it in the loads' region
    # under ECO_ISOLATE_PLACE=unit, and beside the driver, in no region,
    # under ECO_ISOLATE_PLACE=driver.
    set unit [dict get $::eco_unit [[find_inst [lindex $args 0 0]] getName]]
    set beside [expr {$::env(ECO_ISOLATE_PLACE) eq "driver"}]
    set driver [$net getFirstOutput]
    set port_point ""
    if {$driver ne "NULL"} {
        set group [[$driver getInst] getGroup]
        if {$group ne "NULL"} {
            set unit [$group getName]
        } elseif {$beside} {
            set unit ""
        }
    } elseif {$beside} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            set box [$bterm getBBox]
            set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set unit ""
        }
    }
    set buffer [create_cell "[plain_name $name]_${::tag}_isolate" $::env(ECO_ISOLATE_BUFFER) $unit]
    lappend ::eco_cells $buffer
    if {$driver ne "NULL"} { dict set ::anchors [$buffer getName] [$driver getInst] }
    if {$port_point ne ""} { dict set ::anchor_points [$buffer getName] $port_point }
    set isolated_net [odb::dbNet_create $::block "[$net getName]_$::tag"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated_net
    join_pins $isolated_net $args
    incr ::isolated
}

# A register output that nothing read before gets a net of its own
proc eco_join_pin {cell pin args} {
    set iterm [find_pin $cell $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[db_name $cell]_${pin}_$::tag"]
        $iterm connect $net
    }
    join_pins $net $args
}

proc eco_rewire {cell pin name} {
    set iterm [find_pin $cell $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $name]
    if {$old ne "NULL"} { lappend ::loosened [$old getName] }
}

source $::env(ECO_PLAN)
note "[llength $eco_cells] cells and [llength $eco_flops] registers added, [llength $loosened] pins rewired"
note "$isolated nets of the layout feed their new loads through a buffer"

# --------------------------------------------------------------------
# Cells left without a reader
# --------------------------------------------------------------------

# A cell whose outputs nothing reads goes, and then the cells that fed
# only it. Registers, macros, clock gates and the clock tree stay.
proc removable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]} { return 0 }
    return 1
}

proc unread {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set removed {}
set queue $loosened
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![unread $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![removable $inst]} continue
    set outputs_unread 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} { set outputs_unread 0 }
    }
    if {!$outputs_unread} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isInputSignal]} { lappend inputs [$other getName] } elseif {[$iterm isOutputSignal]} { lappend outputs $other }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach other $outputs { odb::dbNet_destroy $other }
    lappend queue {*}$inputs
}
note "[llength $removed] cells without a reader removed"
foreach item $removed { puts $log "  removed [lindex $item 0] ([lindex $item 1])" }

# --------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wide nets (clocks, scan enable) say little of where a cell belongs, so
# they count only for a cell that has no other
proc neighbours {inst {widest 40}} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} { lappend found $cell }
        }
    }
    if {![llength $found] && $widest < 100000} { return [neighbours $inst 100000] }
    return $found
}

set regions {}
foreach region [$block getRegions] {
    dict set regions [$region getName] [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# The point of a unit's region nearest to x y, a row inside its edge;
# a cell of no unit stays where it is
proc into_region {unit x y} {
    if {$unit eq ""} { return [list $x $y] }
    set best {}
    set margin 1080
    foreach box [dict get $::regions $unit] {
        lassign $box x0 y0 x1 y1
        set cx [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set cy [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    lrange $best 1 2
}

# Each new cell starts at the mean of the placed cells it connects to,
# in passes so that cells deep in a cone follow the ones before them
set new_cells [concat $eco_cells $eco_flops]
set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        set others [neighbours $inst]
        if {[dict exists $anchors [$inst getName]]} { set others [list [dict get $anchors [$inst getName]]] }
        if {[dict exists $anchor_points [$inst getName]]} {
            set others {}
            lassign [dict get $anchor_points [$inst getName]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach other $others {
            if {[$other getPlacementStatus] eq "NONE" && ![dict exists $placed [$other getName]]} continue
            lassign [centre $other] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [into_region [dict get $eco_unit [$inst getName]] $x $y] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "new cell [$inst getName] has no placed neighbour" }
    if {[dict get $eco_unit [$inst getName]] eq ""} continue
    set group [$block findGroup [dict get $eco_unit [$inst getName]]]
    if {$group eq "NULL"} { error "no region group [dict get $eco_unit [$inst getName]]" }
    $group addInst $inst
}

# Every start cell is locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} { incr moved }
}
note "[llength $new_cells] new cells placed, $moved start cells moved"

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

# The chains as stitched, each from scan_in on
proc read_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) \d+} $line -> index clock]} {
            set current $index
            dict set chains $index clock $clock
            dict set chains $index flops {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict with chains $current { lappend flops $name }
        }
    }
    close $channel
    return $chains
}

# The pin that a chain flop's scan output feeds: the next flop's SI, or
# the scan_out gate after the last one
proc next_pin {chains index position} {
    set flops [dict get $chains $index flops]
    if {$position + 1 < [llength $flops]} {
        return [find_pin [lindex $flops [expr {$position + 1}]] SI]
    }
    return [find_pin scan_out_gate_$index A]
}

proc clock_root {flop} {
    set source [dict get $::eco_clock [$flop getName]]
    if {$source in {clk pclk}} { return $source }
    set net [[[find_inst $source] findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set net [[[$net getFirstOutput] getInst] findITerm A]
        if {$net eq "NULL"} { error "clock gate $source has no root" }
        set net [$net getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set chains [read_chains $::env(ECO_CHAINS_IN)]
set before_lengths [lmap index [dict keys $chains] { llength [dict get $chains $index flops] }]

# Every chain of a clock ends within one flop of the others. The new
# flops fill the shortest chains first, each the nearest it may take.
set clk_chains [lmap index [dict keys $chains] {
    expr {[dict get $chains $index clock] eq "clk" ? $index : [continue]}
}]
set total 0
foreach index $clk_chains { incr total [llength [dict get $chains $index flops]] }
set new_clk 0
foreach flop $eco_flops { if {[clock_root $flop] eq "clk"} { incr new_clk } }
incr total $new_clk
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::chains $a flops]] - [llength [dict get $::chains $b flops]]}
}}} $clk_chains]
set quota {}
set extra [expr {$total % [llength $clk_chains]}]
foreach index $order {
    set target [expr {$total / [llength $clk_chains] + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    set room [expr {$target - [llength [dict get $chains $index flops]]}]
    if {$room < 0} { error "chain $index is longer than the balanced length" }
    dict set quota $index $room
}

# Pairs of new flop and chain flop, nearest first
set pairs {}
foreach flop $eco_flops {
    set root [clock_root $flop]
    lassign [centre $flop] fx fy
    dict for {index chain} $chains {
        if {[dict get $chain clock] ne $root} continue
        set position 0
        foreach name [dict get $chain flops] {
            lassign [centre [find_inst $name]] x y
            lappend pairs [list [expr {abs($x - $fx) + abs($y - $fy)}] [$flop getName] $index $name]
            incr position
        }
    }
}
set pairs [lsort -integer -index 0 [lsort -index 1 $pairs]]

set taken {}
foreach pair $pairs {
    lassign $pair distance flop_name index after
    if {[dict exists $taken $flop_name]} continue
    if {[dict get $chains $index clock] eq "clk" && [dict get $quota $index] == 0} continue
    if {[dict get $chains $index clock] eq "clk"} { dict incr quota $index -1 }
    dict set taken $flop_name [list $index $after $distance]
}

# Insertion after the chosen flop; the flop's own output stays on the
# net that its old successor read, so any hold buffers stay in place
foreach flop $eco_flops {
    set name [$flop getName]
    if {![dict exists $taken $name]} { error "new register $name found no chain" }
    lassign [dict get $taken $name] index after distance
    set flops [dict get $chains $index flops]
    set position [lsearch -exact $flops [plain_name $after]]
    if {$position < 0} { set position [lsearch -exact $flops $after] }
    set successor [next_pin $chains $index $position]
    set shift_net [$successor getNet]
    $successor disconnect
    [$flop findITerm SI] connect $shift_net
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[[find_inst [plain_name $after]] findITerm SE] getNet]
    dict set chains $index flops [linsert $flops [expr {$position + 1}] [plain_name $name]]
    puts $log [format "  stitched %s into chain %d after %s (%.1f um)" [plain_name $name] $index \
        [plain_name $after] [expr {$distance / 1000.0}]]
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# chain clock length scan_in scan_out, then the flops from scan_in on"
puts $chain_file "# Every SDFH drives its next SI from QN, so each stage inverts."
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    puts $chain_file "chain $index [dict get $chain clock] [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach name $flops { puts $chain_file "  $name" }
    note [format "chain %d on %-4s %5d flops (was %d)" $index [dict get $chain clock] [llength $flops] \
        [lindex $before_lengths $index]]
}
close $chain_file

# --------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

# Register clock pins below a port or a clock gate, through buffers
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            } elseif {![string match ICG* [$master getName]] && ![$master isBlock] && [is_buffer $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

# Each new register joins the leaf net of the nearest register on the
# same clock or clock gate, so it takes that register's arrival
foreach flop $eco_flops {
    set source [dict get $eco_clock [$flop getName]]
    if {$source in {clk pclk}} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[[find_inst $source] findITerm GCLK] getNet]
    }
    lassign [centre $flop] fx fy
    set best {}
    foreach sink [tree_sinks $root] {
        if {[$sink getInst] eq $flop} continue
        lassign [centre [$sink getInst]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sink] }
    }
    if {$best eq ""} { error "no clock sink under $source" }
    set leaf [[lindex $best 1] getNet]
    [$flop findITerm CLK] connect $leaf
    puts $log [format "  clocked %s from %s, beside %s" [plain_name [$flop getName]] [$leaf getName] \
        [plain_name [[[lindex $best 1] getInst] getName]]]
}

global_connect

# --------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------

set touched {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[dict size $touched] nets routed again"

global_route -end_incremental

filler_placement $::env(FILL_CELLS)
check_placement

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/eco_patch_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

# --------------------------------------------------------------------
# Summary and database
# --------------------------------------------------------------------

# The start cells are dont-touch and locked from here on, so that the
# repair stage after this one buffers around them but resizes and moves
# none. Without the first the repair resized one cell of the sequencer and
# moved two others by a site; with it alone, the legalizing of a hold
# buffer still moved one inverter of the sequencer by a site (run r19).
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} { incr added }
}
note "cells added $added, removed [llength $removed], nets routed again [dict size $touched]"
close $log

write_db $::env(STAGE_OUT)
