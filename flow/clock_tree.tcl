# ====================================================================
# clock_tree.tcl    Holds the built clock tree out of repairs
# ====================================================================

# The tree's cells and nets are traced from the clock ports through
# buffers and clock gates and set dont-touch. Only those not already
# dont-touch are returned, so that release gives back the state before.
proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc hold_clock_tree {} {
    set block [ord::get_db_block]
    set held {}
    set seen {}
    set nets [lmap port [concat $::env(CLOCK_PORT) $::env(OTHER_CLOCK_PORTS)] { [$block findBTerm $port] getNet }]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne $::env(CLOCK_GATE_CLOCK_PIN)} continue
            } elseif {![is_buffer $master]} {
                continue
            }
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $held
}

proc release_clock_tree {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}
