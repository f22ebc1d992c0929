# ====================================================================
# melrose_pxe.shift.sdc    Scan shift mode constraints, ps and fF
# ====================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Shift holds scan enable and test mode; the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released and static while it shifts, so
# no reset path through the test-mode bypass switches in this mode
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports rpt_*]

# --------------------------------------------------------------------
# Ports on clk, tester timing: 4.5 ns of the 10 ns period outside each way
# --------------------------------------------------------------------

# Chains 0 to 6 run on clk, chain 7 on pclk
set clk_inputs  [get_ports {srs_valid srs_data[*] srs_tag[*] srs_last rpt_ready scan_in[0] scan_in[1]
                            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {srs_ready rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6]}]
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 4500 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4500 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# --------------------------------------------------------------------
# Ports on pclk, tester timing: 4.5 ns of the 10 ns period outside each way
# --------------------------------------------------------------------

set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set pclk_outside [at_mean_arrival pclk]

set_input_delay  {*}$pclk_outside -max 4500 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_output_delay {*}$pclk_outside -max 4500 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_outputs

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

# No chain crosses a domain; functional paths between the clocks stay bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# No chain crosses a domain; functional paths between the clocks stay bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
