# ====================================================================
# scan.tcl    Scan flop swap and chain stitching
# ====================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# A tie cell or buffer whose output nothing reads any more goes, and so
# do the cells behind it
proc remove_unread {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

proc kept_out {name} {
    foreach pattern $::env(SCAN_KEEP_OUT) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# --------------------------------------------------------------------
# Swap to scan flops
# --------------------------------------------------------------------

# SDFH keeps D, CLK and QN of DFFHQN and adds SI and SE. The instance
# keeps its name, place and region, so the register record still holds.
set scan_enable [port_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master -> drive vt]} continue
    if {[kept_out [plain_name $inst]]} {
        lappend kept [plain_name $inst]
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    set raw_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set flop [odb::dbInst_create $block $scan_master $raw_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept { puts "  kept $name" }

# Clock gates take scan_en on their test enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "scan: $gates clock gates moved to scan_en"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![kept_out [plain_name $inst]]} {
        error "flop [plain_name $inst] ($master) has no scan twin"
    }
}

# --------------------------------------------------------------------
# First placement for the chain order
# --------------------------------------------------------------------

set_thread_count $::env(THREADS)
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# --------------------------------------------------------------------
# Stitch by location
# --------------------------------------------------------------------

# The root port of a flop's clock, through clock gates and buffers
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half of a stripe and down its east half, so that a chain
# starts and ends at the south edge
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    concat $west $east
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {$root eq ""} { error "scan flop [plain_name $inst] has no clock port" }
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y]
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set index 0} {$index < $::env(SCAN_CHAINS_CLK)} {incr index} {
    set first [expr {$index * $count / $::env(SCAN_CHAINS_CLK)}]
    set last [expr {($index + 1) * $count / $::env(SCAN_CHAINS_CLK) - 1}]
    lappend chains [list $index clk [serpentine [lrange $clk_flops $first $last]]]
}
lappend chains [list $::env(SCAN_CHAINS_CLK) pclk [serpentine [dict get $domains pclk]]]
if {[dict size $domains] != 2} { error "scan flops on clocks [dict keys $domains]" }

set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain clock length scan_in scan_out, then the flops from scan_in on"
puts $list_file "# Every SDFH drives its next SI from QN, so each stage inverts."
foreach chain $chains {
    lassign $chain index clock flops
    set previous [port_net $block scan_in\[$index\]]
    foreach item $flops {
        set flop [lindex $item 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name $flop]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    # scan_out is gated by scan_en, so it stays low in functional mode as
    # in the RTL, whatever the last flop holds after a reset. The port's
    # tie cell goes once nothing else reads it.
    # A buffer drives the port itself, because placement's port buffering
    # passes over a net that case analysis holds constant.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    $port disconnect
    $port connect $buffered
    if {$old ne "NULL"} { remove_unread $old }

    puts $list_file "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach item $flops { puts $list_file "  [plain_name [lindex $item 0]]" }
    puts [format "scan: chain %d on %-4s %5d flops" $index $clock [llength $flops]]
}
close $list_file

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

# The swapped flops and the gates get their supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db  $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
