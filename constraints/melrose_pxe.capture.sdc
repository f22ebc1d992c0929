# ====================================================================
# melrose_pxe.capture.sdc    Scan capture mode constraints, ps and fF
# ====================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set capture_period 10000

create_clock -name clk  -period $capture_period [get_ports clk]
create_clock -name pclk -period $capture_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Capture takes the functional paths with the reset synchronizers
# bypassed, so both reset pins act as data inputs, and the clock gates
# following their functional enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set clk_inputs  [get_ports {rst_n srs_valid srs_data[*] srs_tag[*] srs_last rpt_ready scan_in[0] scan_in[1]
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

set pclk_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set pclk_outside [at_mean_arrival pclk]

set_input_delay  {*}$pclk_outside -max 4500 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_output_delay {*}$pclk_outside -max 4500 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_outputs

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

# The tester pulses one clock in each capture cycle, so no pattern captures a path between the clocks; each stays bounded to one period
set_max_delay $capture_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between clocks that never capture in one cycle
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The tester pulses one clock in each capture cycle, so no pattern captures a path between the clocks; each stays bounded to one period
set_max_delay $capture_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between clocks that never capture in one cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
