# ====================================================================
# synth.tcl    Synthesis of melrose_pxe with gatesyn
# ====================================================================

set top        $::env(DESIGN)
set out_dir    $::env(SYNTH_DIR)
set lib_dir    $::env(LIB_DIR)
set rtl_files  $::env(RTL_FILES)
set synth_sdc  $::env(SYNTH_SDC)

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------

# LVT first, which gives the flops and tie cells, then SLVT
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The ports' driver in the constraints is an RVT buffer
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CELL_LEF_SLVT)

# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

# Every flop must have an SDFH scan twin, so DFFHQx4 (Q only) and the
# falling-edge flops are barred. DFFASRHQNx1 stays for the two reset
# synchronizers, which never join a chain.
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$rtl_files

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every cell name keeps the path of its unit, so that the floorplan can
# give each unit its region. Optimization still crosses the borders.
set_keep_hierarchy -all -across

read_sdc -read_dir $::env(SDC_HELPER_DIR) $synth_sdc

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                  > $out_dir/synth_results.txt
report_estimate -path_count 4   > $out_dir/synth_estimate.txt
report_cell_usage               > $out_dir/synth_cells_by_module.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
