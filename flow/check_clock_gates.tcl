# ====================================================================
# check_clock_gates.tcl    Macro clock gates, their leaves and enables
# ====================================================================

# Reads a layout database and checks, for every macro clock pin named in
# MACRO_CLOCK_ENABLES (master:clock pin:enable pin), that
#   - the pin is driven by a buffer that drives nothing else and stands
#     within LEAF_DISTANCE um of the pin (its leaf),
#   - the leaf is driven by a clock gate (CLOCK_GATE_CELLS) that drives
#     nothing else,
#   - the gate's enable comes from the same driver as the macro's own
#     enable pin, through buffers (TRACE_BUFFER_CELLS) only, and that
#     driver is no tie cell,
#   - the gate's test enable comes from the scan enable port.
# A macro whose master is not named, or a named pin that is missing,
# fails. Each failure is printed as a line starting "fail:"; the script
# exits 1 if there is any.
#
# For the check's own faults, CLOCK_GATE_FAULT=tree or tied spoils the
# database instead (the first gated macro pin hung straight on its gate's
# clock net, or the first gate's enable tied high), writes it to
# CLOCK_GATE_FAULT_OUT and checks nothing.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set enables {}
foreach entry $::env(MACRO_CLOCK_ENABLES) {
    lassign [split $entry :] master clock_pin enable_pin
    dict lappend enables $master [list $clock_pin $enable_pin]
}
set gate_pattern  $::env(CLOCK_GATE_CELLS)
set gate_clock    $::env(CLOCK_GATE_CLOCK_PIN)
set gate_enable   $::env(CLOCK_GATE_ENABLE_PIN)
set gate_test     $::env(CLOCK_GATE_TEST_PIN)
set buffer_cells  $::env(LEAF_BUFFER_CELLS)
set trace_cells   $::env(TRACE_BUFFER_CELLS)
set leaf_distance $::env(LEAF_DISTANCE)
set scan_enable   $::env(SCAN_ENABLE_PORT)
set fault         [expr {[info exists ::env(CLOCK_GATE_FAULT)] ? $::env(CLOCK_GATE_FAULT) : ""}]

set failures 0
proc fail {text} {
    puts "fail: $text"
    incr ::failures
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The output iterm that drives a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Input iterms and ports that a net drives
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    expr {[llength $sinks] + [llength [$net getBTerms]]}
}

# The first driver above a net that is not a buffer: "port NAME" or
# "pin INST/PIN (MASTER)"
proc source_of {net} {
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} { return "none" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
            return "none"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![matches_any $master $::trace_cells]} {
            return "pin [$inst getName]/[[$driver getMTerm] getName] ($master)"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "none"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# --------------------------------------------------------------------
# Faults, for the check's own test
# --------------------------------------------------------------------

proc first_gated_pin {} {
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::enables $master]} continue
        foreach pair [dict get $::enables $master] {
            set iterm [$inst findITerm [lindex $pair 0]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set leaf [driver_of [$iterm getNet]]
            if {$leaf eq "NULL"} continue
            foreach input [[$leaf getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set gate [driver_of [$input getNet]]
                if {$gate ne "NULL" && [string match $::gate_pattern [[[$gate getInst] getMaster] getName]]} {
                    return [list $iterm [$gate getInst]]
                }
            }
        }
    }
    return ""
}

if {$fault ne ""} {
    set found [first_gated_pin]
    if {$found eq ""} {
        puts "fail: fault $fault asked for, but no gated macro pin to spoil"
        exit 1
    }
    lassign $found iterm gate
    switch $fault {
        tree {
            set tree_net [[$gate findITerm $gate_clock] getNet]
            $iterm disconnect
            $iterm connect $tree_net
            puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] hung on the tree net [$tree_net getName]"
        }
        tied {
            set tie_master ""
            foreach lib [[ord::get_db] getLibs] {
                foreach master [$lib getMasters] {
                    if {[string match TIEHI* [$master getName]] && $tie_master eq ""} { set tie_master $master }
                }
            }
            set tie [odb::dbInst_create $block $tie_master fault_tie_high]
            set net [odb::dbNet_create $block fault_tie_high]
            foreach tie_iterm [$tie getITerms] {
                if {[$tie_iterm isOutputSignal]} { $tie_iterm connect $net }
            }
            set enable [$gate findITerm $gate_enable]
            $enable disconnect
            $enable connect $net
            puts "fault: [$gate getName] enable tied high"
        }
        default {
            puts "fail: unknown fault $fault"
            exit 1
        }
    }
    write_db $::env(CLOCK_GATE_FAULT_OUT)
    puts "fault: written to $::env(CLOCK_GATE_FAULT_OUT)"
    exit 0
}

# --------------------------------------------------------------------
# Check
# --------------------------------------------------------------------

set checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $enables $master]} {
        fail "$name: master $master has no clock and enable pins named"
        continue
    }
    foreach pair [dict get $enables $master] {
        lassign $pair clock_pin enable_pin
        incr checked
        set pin "$name/$clock_pin"
        set iterm [$inst findITerm $clock_pin]
        set enable_iterm [$inst findITerm $enable_pin]
        if {$iterm eq "NULL" || $enable_iterm eq "NULL"} {
            fail "$pin: pin $clock_pin or $enable_pin missing on $master"
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            fail "$pin: not connected"
            continue
        }

        # Leaf
        set leaf_out [driver_of [$iterm getNet]]
        if {$leaf_out eq "NULL"} {
            fail "$pin: no driver"
            continue
        }
        set leaf [$leaf_out getInst]
        set leaf_master [[$leaf getMaster] getName]
        if {![matches_any $leaf_master $buffer_cells]} {
            fail "$pin: driven by [$leaf getName] ($leaf_master), not a leaf buffer"
            continue
        }
        if {[sinks_of [$iterm getNet]] != 1} {
            fail "$pin: its leaf [$leaf getName] drives [sinks_of [$iterm getNet]] sinks"
        }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        lassign [centre [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
        if {$distance > $leaf_distance} {
            fail [format "%s: leaf %s stands %.1f um from the pin, over %.1f" $pin [$leaf getName] $distance $leaf_distance]
        }

        # Gate
        set leaf_input ""
        foreach input [$leaf getITerms] {
            if {[$input isInputSignal]} { set leaf_input $input }
        }
        set gate_out [expr {$leaf_input eq "" || [$leaf_input getNet] eq "NULL" ? "NULL" : [driver_of [$leaf_input getNet]]}]
        if {$gate_out eq "NULL"} {
            fail "$pin: leaf [$leaf getName] has no driver"
            continue
        }
        set gate [$gate_out getInst]
        set gate_master [[$gate getMaster] getName]
        if {![string match $gate_pattern $gate_master]} {
            fail "$pin: leaf [$leaf getName] is driven by [$gate getName] ($gate_master), not a clock gate"
            continue
        }
        if {[sinks_of [$leaf_input getNet]] != 1} {
            fail "$pin: gate [$gate getName] drives [sinks_of [$leaf_input getNet]] sinks"
        }

        # Enables
        set gate_source  [source_of [[$gate findITerm $gate_enable] getNet]]
        set macro_source [source_of [$enable_iterm getNet]]
        if {[string match "*TIE*" $gate_source] || $gate_source eq "none"} {
            fail "$pin: gate [$gate getName] enable comes from $gate_source"
        } elseif {$gate_source ne $macro_source} {
            fail "$pin: gate [$gate getName] enable comes from $gate_source, the macro's $enable_pin from $macro_source"
        }
        set test_source [source_of [[$gate findITerm $gate_test] getNet]]
        if {$test_source ne "port $scan_enable"} {
            fail "$pin: gate [$gate getName] test enable comes from $test_source, not port $scan_enable"
        }
        puts [format "%-34s leaf %-22s %5.1f um  gate %-45s enable %s" \
            $pin $leaf_master $distance [$gate getName] $gate_source]
    }
}

if {$checked == 0} {
    fail "no macro clock pin checked"
}
puts "check_clock_gates: $checked macro clock pins, $failures failures"
if {$failures} {
    puts "check_clock_gates: fail"
    exit 1
}
puts "check_clock_gates: pass"
