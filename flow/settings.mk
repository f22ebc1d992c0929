# ====================================================================
# settings.mk    Flow settings of melrose_pxe by stage
# ====================================================================

export DESIGN         = melrose_pxe
export LANES          = 4
export THREADS        = 4

# --------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------

export PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
export LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR        = $(PLATFORM_DIR)/lef
export TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEF       = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
export CELL_LEF_SLVT  = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export SITE           = asap7sc7p5t

# Barred everywhere: cells without a scan twin, the platform's crowded
# cells, and the RVT cells that are read only for the ports' driver
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

export RTL_FILES      = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export FUNC_SDC       = $(CURDIR)/constraints/melrose_pxe.func.sdc
export SYNTH_SDC      = $(FUNC_SDC)
export SHIFT_SDC      = $(CURDIR)/constraints/melrose_pxe.shift.sdc
export SDC_HELPER_DIR = /opt/signoff

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

export TAP_CELL       = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE   = 25

# Strap pitches, from the current of the densest region (see pdn.tcl)
export PDN_M5_PITCH       = 5.4
export PDN_M6_PITCH       = 5.4
export PDN_M7_PITCH       = 8.64
export PDN_MACRO_M5_PITCH = 2.7

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

export SCAN_CHAINS_CLK  = 7
export SCAN_CHAINS_PCLK = 1
export SCAN_KEEP_OUT    = *_sync.stage_* u_rst_clk.* u_rst_pclk.*

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PLACE_DENSITY  = 0.62
export PLACE_SEED     = 1
export PLACE_PAD      = 0
export PLACE_ROUTABILITY = 0
export MIN_LAYER      = M2
export MAX_LAYER      = M7
export SETUP_MARGIN   = 0
export REPORT_SLACK   = 100
export HOLD_MARGIN    = 0
