# ====================================================================
# power_lp_hook.tcl    Layout hook of the low-power build
# ====================================================================

# Every stage first reads the flow's own hook (BASE_LAYOUT_HOOK).
source $::env(BASE_LAYOUT_HOOK)

# At the clock tree stage, each output port buffer that placement left
# more than port_buffer_distance um from its pin is moved beside the pin,
# inside the core; the stage's legalization then finds it a site. On run
# r59's layout the buffer of rpt_valid stood about 43 um from its pin,
# and the timing model's earliest clock-to-output of that port came out
# 16.96 ps before flat timing, over the view check's bound of 15 ps.
if {[info exists ::env(STAGE_OUT)] && [file tail $::env(STAGE_OUT)] eq "cts.odb"} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set port_buffer_distance 15
    set limit [expr {$port_buffer_distance * $micron}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 1} continue
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cell [$driver getBBox]
        set width [expr {[$cell xMax] - [$cell xMin]}]
        set height [expr {[$cell yMax] - [$cell yMin]}]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]
        if {$distance <= $limit} continue
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $driver setLocation $x $y
        puts [format "port buffer %s of %s: %.1f um from its pin, moved beside it" \
            [$driver getName] [$bterm getName] [expr {$distance / double($micron)}]]
        incr moved
    }
    puts "port buffers: $moved moved beside their output pins"
}
