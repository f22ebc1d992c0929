# ====================================================================
# tools.mk    Tool command lines of the melrose_pxe flow
# ====================================================================

# --------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
PNR_TOOL     = laypnr
EQUIV_TOOL   = eqcheck
SIM_TOOL     = poppy

SYNTH        = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl
PNR          = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
TOOL_VERSION = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version)

# Commands of the router's own that the flow's stages take when present
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# --------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# --------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one level down
EQUIV_DIR    = $(realpath build)$(if $(DERIVATIVE)$(POWER)$(GRADE)$(ECO),/$(CONFIG))/flow/eqcheck
EQUIV_LIBS   = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                 $(LIB_DIR)/asap7sc7p5t_$(group))) \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
comma        = ,
space        = $(empty) $(empty)

$(EQUIV_DIR)/job.yaml: $(SYNTH_DIR)/$(DESIGN).v tools/tools.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "mode: reset" \
	    "reset: {rst_n: 0, presetn: 0}" \
	    "reset_cycles: 1" \
	    "settle_on: two_clocks" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" > $@

equivalence: $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -n 12 eqcheck.log; exit $$status
