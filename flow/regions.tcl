# ====================================================================
# regions.tcl    New cells join the placement region they lie in
# ====================================================================

# The units sit in exclusive regions, and cells added by the tree or by
# repairs belong to none, so the legalizer would push them out. Before
# each legalization a new cell joins the region it was put in.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach candidate $boxes {
            lassign $candidate x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    if {$joined} { puts "regions: $joined new cells joined the region they lie in" }
}
