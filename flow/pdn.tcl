# ====================================================================
# pdn.tcl    Power grid, M1 to M7
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------

# The M7 straps are the block's supply pins. The pitches are set by the
# solver's region, the densest in current (about 23 W/mm2 at placement),
# for a drop under 2% of 0.7 V from the M7 pins to the M1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $::env(PDN_M7_PITCH) -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm that the
# kit's rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

# M5 straps across the SRAMs' M4 supply rails, at a finer pitch than the
# core's, since each SRAM draws its current through the straps above it
set macro_cells {fakeram_256x64 fakeregfile_128x64}
set report_pitch [expr {[info exists ::env(PDN_REPORT_M5_PITCH)] ? $::env(PDN_REPORT_M5_PITCH) : ""}]
if {$report_pitch ne ""} {
    set macro_cells {fakeram_256x64}
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The report buffer draws its whole current through the one VSS and one
# VDD M7 strap that cross it. Its own grid has closer M5 straps and M6
# straps at a finer pitch than the core's, which they replace over the
# macro, so that the current reaches M7 through more V5 and V6 arrays.
if {$report_pitch ne ""} {
    set report_m6_pitch $::env(PDN_REPORT_M6_PITCH)
    define_pdn_grid -name report -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
        -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
    add_pdn_stripe -grid report -layer M5 -width 0.120 -spacing 0.072 -pitch $report_pitch -offset 0.600
    add_pdn_stripe -grid report -layer M6 -width 0.288 -spacing 0.096 -pitch $report_m6_pitch \
        -offset [expr {$report_m6_pitch / 2.0}]
    add_pdn_connect -grid report -layers {M4 M5}
    add_pdn_connect -grid report -layers {M5 M6}
    add_pdn_connect -grid report -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# The core grid's M6 and M7 straps cross the macros too, so their V6
# arrays come from the core grid alone: a second array from this grid
# overlapped the first and broke the 45 nm V6 spacing in the SRAM band

pdngen
