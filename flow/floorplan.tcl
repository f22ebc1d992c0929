# ====================================================================
# floorplan.tcl    Outline, macros, pins, regions, taps and grid
# ====================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Outline, slots, regions and pins worked out by floorplan.py
source $::env(PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Outline and tracks
# --------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

set srams {}
set report_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} { lappend srams [$inst getName] }
    if {$master eq $report_master} { lappend report_buffers [$inst getName] }
}

# Each pair: the first name goes west, mirrored so that its pins face
# the channel, the second goes east as drawn
set placed {}
foreach slot $sram_slots {
    lassign $slot pair patterns west_x east_x y
    set pair_srams {}
    foreach name $srams {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} $name]]} { lappend pair_srams $name; break }
        }
    }
    set pair_srams [lsort -dictionary $pair_srams]
    if {[llength $pair_srams] != 2} {
        error "SRAM pair $pair: [llength $pair_srams] instances match $patterns"
    }
    lassign $pair_srams west east
    place_macro -macro_name $west -location [list $west_x $y] -orientation MY
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0
    puts [format "pair %-9s west %-44s east %s" $pair $west $east]
    lappend placed $west $east
}
if {[llength [lsort -unique $placed]] != [llength $srams]} {
    error "SRAMs placed [llength [lsort -unique $placed]] of [llength $srams]"
}

# Report buffer against the east edge, pins facing west
if {[llength $report_buffers] != 1} { error "report buffers found: $report_buffers" }
place_macro -macro_name [lindex $report_buffers 0] -location $report_slot -orientation R0

# --------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------

# The taps' row cutting keeps the halo round every macro free of rows.
# Hold buffers go along the macros' pin edges after the clock tree, so
# global placement keeps that strip free. The blockage is soft because
# taps stand in it and the legalizer may still use it.
foreach box $hold_strips {
    create_blockage -region $box -soft
}

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

foreach pin $pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------

# Read mux cells named after a reader go with the registers they read
set instances [$block getInsts]
set taken [dict create {*}$absorbed]
foreach region $regions {
    lassign $region unit prefixes boxes
    set fence [odb::dbRegion_create $block $unit]
    $fence setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $fence [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $fence $unit]
    set count 0
    set area 0.0
    foreach inst $instances {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $taken $name]} {
            set member [expr {[dict get $taken $name] eq $unit}]
        } else {
            set member 0
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set member 1
                    break
                }
            }
        }
        if {$member} {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr count
        }
    }
    puts [format "region %-9s %6d cells %9.1f um2" $unit $count $area]
}

# --------------------------------------------------------------------
# Taps and grid
# --------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pdn.tcl

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
