# ====================================================================
# libraries.tcl    ASAP7 views at the slow corner
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CELL_LEF_SLVT)
read_lef $::env(LEF_DIR)/fakeram_256x64.lef
read_lef $::env(LEF_DIR)/fakeregfile_128x64.lef

foreach vt {LVT SLVT} {
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The ports' driver in the constraints is an RVT buffer
read_liberty $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $::env(LIB_DIR)/fakeram_256x64.lib
read_liberty $::env(LIB_DIR)/fakeregfile_128x64.lib

set_dont_use $::env(DONT_USE_CELLS)
