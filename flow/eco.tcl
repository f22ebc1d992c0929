# ====================================================================
# eco.tcl    Timing and limit repair on the routed design
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set block [ord::get_db_block]
set spef [file rootname $::env(STAGE_OUT)].spef
set summary $reports/eco_slack.txt

# --------------------------------------------------------------------
# Modes and parasitics
# --------------------------------------------------------------------

# Every mode is timed in one session. The corners become the scenes of
# func, and shift and capture get two scenes each on the same libraries
# and parasitics.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_spef -name routed $spef
}

proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

extract $spef
set_mode func
read_parasitics $spef
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS) -spef routed
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIBS) -spef routed
define_scene capture_fast -mode capture -liberty $::env(FAST_LIBS) -spef routed
set_mode func
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
read_sdc -mode capture $::env(CAPTURE_SDC)
read_parasitics $spef

# --------------------------------------------------------------------
# Slack of every scene
# --------------------------------------------------------------------

# Rows of {scene check worst failing}
proc scene_slack {} {
    set rows {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {side check} {max setup min hold} {
            set worst [lindex [find_timing_paths -path_delay $side -scenes $name -sort_by_slack \
                -group_path_count 1] 0]
            set worst [expr {$worst eq "" ? "" : [sta::time_sta_ui [$worst slack]]}]
            set count 0
            foreach path [find_timing_paths -path_delay $side -scenes $name -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$path slack] < 0} { incr count }
            }
            lappend rows [list $name $check $worst $count]
        }
    }
    return $rows
}

# Pins over their slew, load or fanout limit, as one more row
proc limit_row {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    list all limits - [regexp -all {VIOLATED} $text]
}

proc failing {rows} {
    tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]
}

proc ps {value} {
    if {$value eq ""} { return none }
    if {[string is double $value]} { return [format %.1f $value] }
    return $value
}

proc write_summary {before after} {
    set channel [open $::summary w]
    puts $channel [format "%-12s %-6s %12s %8s %12s %8s" scene check "before ps" failing "after ps" failing]
    foreach old $before new $after {
        lassign $old scene check worst count
        lassign {- -} worst_after count_after
        if {$new ne ""} { lassign [lrange $new 2 3] worst_after count_after }
        puts $channel [format "%-12s %-6s %12s %8s %12s %8s" $scene $check [ps $worst] $count \
            [ps $worst_after] $count_after]
    }
    close $channel
}

set before [concat [scene_slack] [list [limit_row]]]
set failures [failing $before]
puts "eco: $failures failing ends and pins before repair"

# --------------------------------------------------------------------
# Pass-through
# --------------------------------------------------------------------

# The copy takes the time of writing, since make holds it against the
# stage's stamp
if {$failures == 0} {
    write_summary $before {}
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file mtime $::env(STAGE_OUT) [clock seconds]
    puts "eco: nothing fails, the routed design passes unchanged"
    exit 0
}

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# State before the repair
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}

# The tree was balanced by script after it was built, so it is held out
# of the repair
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_tree [hold_clock_tree]

remove_fillers
global_route -start_incremental

# scan_en keeps the value of each mode. Left free, it changes which
# conditional arcs the timer takes: the end that missed hold by 0.5 ps
# in func mode then read +15 ps, and no repair saw it. Shift and capture
# paths are repaired in their own scenes.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

release_clock_tree $clock_tree

# --------------------------------------------------------------------
# Placement of new and changed cells
# --------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
        dict set changed $name 1
    }
}
puts "eco: [dict size $changed] new, resized or moved cells"

# Others locked while legalizing
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# --------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------

# Nets whose pins or cells changed lose their wires
set touched {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

filler_placement $::env(FILL_CELLS)
check_placement

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

check_antennas -report_file $reports/eco_antenna.rpt

# --------------------------------------------------------------------
# Slack after repair and database
# --------------------------------------------------------------------

extract $spef
read_parasitics $spef
set after [concat [scene_slack] [list [limit_row]]]
write_summary $before $after
puts "eco: [failing $after] failing ends and pins after repair"

write_db $::env(STAGE_OUT)
