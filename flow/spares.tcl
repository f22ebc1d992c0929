# ====================================================================
# spares.tcl    Spare cell clusters, tied off and held
# ====================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_open.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------

set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    plan = tomllib.load(handle)
cluster = plan["cluster"]
print("prefix", plan["prefix"])
print("tie", cluster["tie"], cluster["ties"])
print("flops", *cluster["flops"])
for cell, count in cluster["cells"]:
    print("cell", cell, int(count))
for region, clusters in plan["regions"].items():
    print("region", region, int(clusters), plan["flavour"].get(region, plan["flavour"]["default"]))
}
set plan_lines [split [string trim [exec python3 -c $reader $::env(SPARES_PLAN)]] \n]

set cluster_cells {}
set plan_regions {}
foreach line $plan_lines {
    set words [split $line]
    switch [lindex $words 0] {
        prefix { set prefix [lindex $words 1] }
        tie    { lassign [lrange $words 1 2] tie_cell tie_count }
        flops  { set flop_cells [lrange $words 1 end] }
        cell   { lappend cluster_cells [lrange $words 1 2] }
        region { lappend plan_regions [lrange $words 1 3] }
    }
}

# One tie holds the gates' inputs and the other the flops' pins
if {$tie_count != 2} {
    error "spares: the plan asks for $tie_count tie cells a cluster, the stage makes two"
}

# --------------------------------------------------------------------
# Masters
# --------------------------------------------------------------------

# The layout reads only the L and SL cell views, so another flavour's
# LEF is read here before its cells can be made
proc spare_master {base flavour} {
    set db [ord::get_db]
    set name ${base}_ASAP7_75t_$flavour
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        set lef [lindex [lsort [glob -nocomplain $::platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]] 0]
        if {$lef eq ""} { error "spares: no cell LEF of flavour $flavour in $::platform/lef" }
        read_lef $lef
        set master [$db findMaster $name]
    }
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spares: [$master getName] has no output"
}

# --------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------

# Clusters are shared among a region's boxes by area, largest remainder
# first, then laid out on a grid whose cells are about square
proc box_shares {boxes count} {
    set areas [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        expr {double($x1 - $x0) * ($y1 - $y0)}
    }]
    set total [tcl::mathop::+ {*}$areas]
    set shares {}
    set remainders {}
    foreach area $areas {
        set exact [expr {$count * $area / $total}]
        lappend shares [expr {int($exact)}]
        lappend remainders [list [llength $remainders] [expr {$exact - int($exact)}]]
    }
    set left [expr {$count - [tcl::mathop::+ {*}$shares]}]
    foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
        set index [lindex $entry 0]
        lset shares $index [expr {[lindex $shares $index] + 1}]
    }
    return $shares
}

proc grid_points {box count} {
    lassign $box x0 y0 x1 y1
    if {$count == 0} { return {} }
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set in_row [expr {min($columns, $count - $row * $columns)}]
        for {set column 0} {$column < $in_row} {incr column} {
            lappend points [list \
                [expr {round($x0 + $width * ($column + 0.5) / $in_row)}] \
                [expr {round($y0 + $height * ($row + 0.5) / $rows)}]]
        }
    }
    return $points
}

set region_boxes {}
set region_groups {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq "" || $group eq "NULL"} continue
    dict set region_groups [$region getName] $group
    dict set region_boxes [$region getName] [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# --------------------------------------------------------------------
# Cells and tie nets
# --------------------------------------------------------------------

set spares {}
set tie_nets {}
set cluster_points {}
foreach entry $plan_regions {
    lassign $entry region count flavour
    if {![dict exists $region_groups $region]} {
        error "spares: the layout has no placement region $region"
    }
    set boxes [dict get $region_boxes $region]
    set points {}
    foreach box $boxes share [box_shares $boxes $count] {
        lappend points {*}[grid_points $box $share]
    }

    set tie_master [spare_master $tie_cell $flavour]
    set tie_output [output_pin $tie_master]
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}${region}_$index
        lassign [lindex $points $index] x y
        dict set cluster_points $name [list $x $y]

        # Gate tie first, then the flop tie. The tie nets are named apart
        # from their cells, since a net and an instance of one name clash
        # in the netlist.
        set low {}
        foreach side {0 1} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie$side]
            set net [odb::dbNet_create $block ${name}_low$side]
            $net setSigType SIGNAL
            [$tie findITerm $tie_output] connect $net
            lappend low $net
            lappend tie_nets $net
            lappend spares [list $tie $region $name]
        }

        foreach cell $cluster_cells {
            lassign $cell base number
            set master [spare_master $base $flavour]
            set net [lindex $low [expr {$base in $flop_cells ? 1 : 0}]]
            for {set copy 0} {$copy < $number} {incr copy} {
                set inst [odb::dbInst_create $block $master ${name}_[string tolower $base]_$copy]
                foreach pin [input_pins $master] {
                    [$inst findITerm $pin] connect $net
                }
                lappend spares [list $inst $region $name]
            }
        }
    }
}

# Every cell of a cluster starts on its grid point and the legalizer
# spreads them over the free sites nearest to it
foreach entry $spares {
    lassign $entry inst region cluster
    lassign [dict get $cluster_points $cluster] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [dict get $region_groups $region] addInst $inst
}

global_connect

# --------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------

# Every other cell is held, so the legalizer moves spares alone
set spare_names {}
foreach entry $spares {
    dict set spare_names [[lindex $entry 0] getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $spare_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
legalize
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# A spare that the legalizer took out of its region would belong to no
# unit's density and be missed by the check's region count
set strays {}
foreach entry $spares {
    lassign $entry inst region
    set box [$inst getBBox]
    set inside 0
    foreach region_box [dict get $region_boxes $region] {
        lassign $region_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} { lappend strays [$inst getName] }
}
if {[llength $strays]} {
    error "spares: [llength $strays] spares outside their region, first [lindex $strays 0]"
}

# --------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------

# Firm as well as dont-touch, because the later legalizations move any
# placed cell, dont-touch or not, and took 14 spares a few sites aside
foreach entry $spares {
    set inst [lindex $entry 0]
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

# Spread is the furthest cell centre from the cluster's grid point
set totals {}
foreach entry $plan_regions {
    dict set totals [lindex $entry 0] {cells 0 flops 0 area 0.0}
}
set spreads {}
foreach entry $spares {
    lassign $entry inst region cluster
    set master [$inst getMaster]
    dict with totals $region {
        incr cells
        if {[lindex [split [$master getName] _] 0] in $flop_cells} { incr flops }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    set box [$inst getBBox]
    lassign [dict get $cluster_points $cluster] x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) \
        + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $micron}]
    if {![dict exists $spreads $cluster] || $distance > [dict get $spreads $cluster]} {
        dict set spreads $cluster $distance
    }
}

set lines {}
set all {clusters 0 cells 0 flops 0 area 0.0}
foreach entry $plan_regions {
    lassign $entry region count flavour
    set widest 0.0
    for {set index 0} {$index < $count} {incr index} {
        set widest [expr {max($widest, [dict get $spreads $prefix${region}_$index])}]
    }
    dict with totals $region {
        lappend lines [format "spares: %-9s %3d clusters %5d cells %4d flops %8.2f um2   flavour %-2s spread %5.2f um" \
            $region $count $cells $flops $area $flavour $widest]
        dict incr all clusters $count
        dict incr all cells $cells
        dict incr all flops $flops
        dict set all area [expr {[dict get $all area] + $area}]
    }
}
dict with all {
    lappend lines [format "spares: %-9s %3d clusters %5d cells %4d flops %8.2f um2   %d tie nets held" \
        total $clusters $cells $flops $area [llength $tie_nets]]
}

set channel [open $reports/spares.txt w]
puts $channel "Spare clusters from [file tail $::env(SPARES_PLAN)], dont-touch, inputs tied low, outputs open"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel [format "%-20s %9s %9s %9s" cluster "x um" "y um" "spread um"]
dict for {cluster point} $cluster_points {
    lassign $point x y
    puts $channel [format "%-20s %9.3f %9.3f %9.2f" $cluster [expr {$x / double($micron)}] \
        [expr {$y / double($micron)}] [dict get $spreads $cluster]]
}
close $channel
puts [join $lines \n]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
