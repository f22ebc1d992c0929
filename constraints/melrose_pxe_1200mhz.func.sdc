# ====================================================================
# melrose_pxe_1200mhz.func.sdc    Functional mode of the 1.2 GHz grade
# ====================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set clk_period   833
set pclk_period  8000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# SRS input, west edge, front end adjacent
# --------------------------------------------------------------------

set srs_inputs  [get_ports {srs_valid srs_data[*] srs_tag[*] srs_last}]
set srs_outputs [get_ports srs_ready]
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 375 $srs_inputs
set_input_delay  {*}$clk_outside -min 0   $srs_inputs
set_output_delay {*}$clk_outside -max 375 $srs_outputs
set_output_delay {*}$clk_outside -min 0   $srs_outputs

# --------------------------------------------------------------------
# Reports, east edge, positioning DSP two blocks away
# --------------------------------------------------------------------

set rpt_inputs  [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_valid rpt_data[*]}]

set_input_delay  {*}$clk_outside -max 470 $rpt_inputs
set_input_delay  {*}$clk_outside -min 0   $rpt_inputs
set_output_delay {*}$clk_outside -max 470 $rpt_outputs
set_output_delay {*}$clk_outside -min 0   $rpt_outputs

# --------------------------------------------------------------------
# APB, south edge
# --------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set pclk_outside [at_mean_arrival pclk]

set_input_delay  {*}$pclk_outside -max 3600 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 3600 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# --------------------------------------------------------------------
# Scan ports, south edge, idle in functional mode
# --------------------------------------------------------------------

# Chains 0 to 6 run on clk, chain 7 on pclk
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_scan_inputs  [get_ports scan_in[7]]
set pclk_scan_outputs [get_ports scan_out[7]]

set_input_delay  {*}$clk_outside  -max 470 $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0   $clk_scan_inputs
set_output_delay {*}$clk_outside  -max 470 $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0   $clk_scan_outputs
set_input_delay  {*}$pclk_outside -max 470 $pclk_scan_inputs
set_input_delay  {*}$pclk_outside -min 0   $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 470 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0   $pclk_scan_outputs

# --------------------------------------------------------------------
# Resets and crossings
# --------------------------------------------------------------------

# rst_n is asynchronous and reaches its synchronizer and, through its clear, srs_ready and rpt_valid; bound it to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches its synchronizer and, through its clear, apb_pready; bound it to one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports presetn]

# Handshake request, acknowledge and held data from pclk to clk: bounded to one clk period, the receiver synchronizes
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Handshake request, acknowledge and held data from clk to pclk: bounded to one clk period, the receiver synchronizes
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
