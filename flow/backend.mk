# ====================================================================
# backend.mk    Clock tree, routing, ECO, finishing and GDS stages
# ====================================================================

# --------------------------------------------------------------------
# Design and folders
# --------------------------------------------------------------------

DESIGN          ?= melrose_pxe
PLACED_DB       ?= $(RESULTS_DIR)/4_place.odb
LAYOUT_DIR      ?= $(CURDIR)/build/backend
FINAL_DIR       ?= $(CURDIR)/build/$(DESIGN)/final
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC        ?= constraints/$(DESIGN).func.sdc
SHIFT_SDC       ?= constraints/$(DESIGN).shift.sdc
CAPTURE_SDC     ?= constraints/$(DESIGN).capture.sdc
LAYOUT_THREADS  ?= $(or $(THREADS),4)
PYTHON_EXE      ?= python3

LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs

# --------------------------------------------------------------------
# Libraries, both corners
# --------------------------------------------------------------------

layout_lib_dir  := $(PLATFORM_DIR)/lib/NLDM
layout_libs      = $(foreach vt,LVT SLVT RVT, \
                   $(layout_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(layout_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(layout_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(layout_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(layout_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                   $(layout_lib_dir)/fakeram_256x64.lib $(layout_lib_dir)/fakeregfile_128x64.lib

LAYOUT_SLOW_LIBS ?= $(call layout_libs,SS)
LAYOUT_FAST_LIBS ?= $(call layout_libs,FF)

LAYOUT_LEFS     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_GDS      ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# --------------------------------------------------------------------
# Cells and layers
# --------------------------------------------------------------------

# Repairs keep to LVT and SLVT. The HB delay cells are freed for hold,
# since the fakeram inputs each need about 50 ps at every corner.
LAYOUT_DONT_USE ?= *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICGx*DC*
LAYOUT_HOLD     ?= HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL
SIGNAL_LAYERS   ?= $(or $(MIN_LAYER),M2)-$(or $(MAX_LAYER),M7)
CLOCK_LAYERS    ?= M4-M7
TAP_CELL        ?= TAPCELL_ASAP7_75t_*
FILL_CELLS      ?= $(foreach vt,L SL R,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 \
                   FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
GDS_ALLOW_EMPTY ?= fakeram.*|fakeregfile.*

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

CLOCK_PORT           ?= clk
OTHER_CLOCK_PORTS    ?= pclk
SCAN_ENABLE_PORT     ?= scan_en
CLOCK_GATE_CELLS     ?= ICG*
CLOCK_GATE_CLOCK_PIN ?= CLK
TAP_UNITS            ?= u_engine.g_lane* u_engine.u_lane* u_engine.u_pathfile.*
TRUNK_STEP           ?= 45
# M6 and M7 take only the widths of their width table (0.032, 0.16, 0.288
# um and up), so a double-width rule of 0.064 um would be tapered back to
# the minimum. The trunk is 0.16 um wide, with the 0.072 um spacing that
# the spacing table asks of wires that wide, over twice the minimum.
TRUNK_WIDTH          ?= 0.16
TRUNK_SPACING        ?= 0.072
TRUNK_BUFFER         ?= BUFx12_ASAP7_75t_SL
TAP_BUFFER           ?= BUFx16f_ASAP7_75t_SL
CTS_BUFFERS          ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_ROOT_BUFFER      ?= BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW         ?= 50
CTS_CLUSTER_SIZE     ?= 30
CTS_CLUSTER_DIAMETER ?= 40
MACRO_CLOCK_BUFFER   ?= BUFx8_ASAP7_75t_SL
# Windows in ps on placement estimates: clock gate branches around the
# mean of all registers, each macro clock pin around the registers it
# exchanges data with
CTS_GATE_WINDOW      ?= 20
MACRO_CLOCK_WINDOW   ?= 10
CTS_SETUP_MARGIN     ?= 20
CTS_HOLD_MARGIN      ?= 10
CLOCK_MAX_LATENCY    ?= 350
CLOCK_MAX_SKEW       ?= 80

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

# The platform holds back a quarter of every layer. M4 to M7 reach no
# cell pins and keep 0.15: on the first placed design this took the
# global overflow from 233 tracks to 43, and detailed routing closed
# either way.
ROUTE_ADJUSTMENT     ?= M2-M3 0.25 M4-M7 0.15
ROUTE_SETUP_MARGIN   ?= 10
ROUTE_HOLD_MARGIN    ?= 10
ROUTE_HOLD_TREE      ?= 0
ROUTE_ITERATIONS     ?= 64
DIODE_CELL           ?=
ANTENNA_MARGIN       ?= 10
IMAGE_RESOLUTION     ?= 0.08

# --------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------

# Small margins, since on the routed design every end under them is
# padded and its nets are routed again
ECO_SETUP_MARGIN     ?= 5
ECO_HOLD_MARGIN      ?= 2

# --------------------------------------------------------------------
# Stage environment
# --------------------------------------------------------------------

layout_env = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
    STAGE_REPORTS=$(LAYOUT_REPORTS) FINAL_DIR=$(FINAL_DIR) \
    SLOW_LIBS="$(strip $(LAYOUT_SLOW_LIBS))" FAST_LIBS="$(strip $(LAYOUT_FAST_LIBS))" \
    DONT_USE="$(LAYOUT_DONT_USE)" HOLD_CELLS="$(LAYOUT_HOLD)" \
    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
    FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CAPTURE_SDC=$(CAPTURE_SDC) \
    PNR_HOOKS="$(PNR_HOOKS)" LAYOUT_HOOK="$(LAYOUT_HOOK)" \
    CLOCK_PORT=$(CLOCK_PORT) OTHER_CLOCK_PORTS="$(OTHER_CLOCK_PORTS)" \
    SCAN_ENABLE_PORT=$(SCAN_ENABLE_PORT) CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)" \
    CLOCK_GATE_CLOCK_PIN=$(CLOCK_GATE_CLOCK_PIN) TAP_UNITS="$(TAP_UNITS)" \
    TRUNK_STEP=$(TRUNK_STEP) TRUNK_BUFFER=$(TRUNK_BUFFER) TAP_BUFFER=$(TAP_BUFFER) \
    TRUNK_WIDTH=$(TRUNK_WIDTH) TRUNK_SPACING=$(TRUNK_SPACING) \
    CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
    CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
    CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) \
    CTS_GATE_WINDOW=$(CTS_GATE_WINDOW) MACRO_CLOCK_WINDOW=$(MACRO_CLOCK_WINDOW) \
    CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
    CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
    ROUTE_ADJUSTMENT="$(ROUTE_ADJUSTMENT)" ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
    ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_HOLD_TREE=$(ROUTE_HOLD_TREE) \
    ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    TAP_CELL="$(TAP_CELL)" FILL_CELLS="$(FILL_CELLS)" DIODE_CELL="$(DIODE_CELL)" \
    ANTENNA_MARGIN=$(ANTENNA_MARGIN)

layout_stage_files := flow/stage_open.tcl flow/regions.tcl $(FUNC_SDC) $(LAYOUT_HOOK)

# --------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------

.PHONY: cts spares groute route eco finish gds image congestion timing layout check_clock scan_shift reset_check

cts:    $(LAYOUT_DIR)/cts.odb
spares: $(LAYOUT_DIR)/spares.odb
groute: $(LAYOUT_DIR)/groute.odb
route:  $(LAYOUT_DIR)/route.odb
eco:    $(LAYOUT_DIR)/eco.odb
finish: $(FINAL_DIR)/$(DESIGN).def
gds:    $(FINAL_DIR)/$(DESIGN).gds
image:  $(FINAL_DIR)/$(DESIGN).png
congestion: $(LAYOUT_REPORTS)/congestion.png
timing: $(LAYOUT_REPORTS)/timing_func.txt $(LAYOUT_REPORTS)/timing_shift.txt $(LAYOUT_REPORTS)/timing_capture.txt
LAYOUT_GOALS ?= gds image congestion timing
layout: $(LAYOUT_GOALS)

# Each stage reruns only when the content of its inputs or its settings
# changed: the stamp is rewritten only then
LAYOUT_STAMPS   := $(LAYOUT_DIR)/stamps
layout_settings  = $(TOOL_VERSION) $(subst ",,$(layout_env))

$(LAYOUT_STAMPS)/cts: FORCE | $(PLACED_DB)
	@$(STAMP) $@ --values "$(layout_settings)" $(PLACED_DB:.odb=.def) flow/cts.tcl $(layout_stage_files)

# A configuration with a spare plan gets its spare cells after the tree
# and the scan chains, and routes that layout
SPARES_PLAN  ?=
TREE_DB       = $(LAYOUT_DIR)/$(if $(SPARES_PLAN),spares,cts).odb
TREE_STAMP    = $(LAYOUT_STAMPS)/$(if $(SPARES_PLAN),spares,cts)

$(LAYOUT_STAMPS)/spares: FORCE | $(LAYOUT_DIR)/cts.odb
	@$(STAMP) $@ --values "$(layout_settings)" $(LAYOUT_STAMPS)/cts $(SPARES_PLAN) flow/spares.tcl $(layout_stage_files)

$(LAYOUT_STAMPS)/groute: FORCE | $(TREE_DB)
	@$(STAMP) $@ --values "$(layout_settings)" $(TREE_STAMP) flow/groute.tcl flow/clock_tree.tcl \
	    $(layout_stage_files)

$(LAYOUT_STAMPS)/route: FORCE | $(LAYOUT_DIR)/groute.odb
	@$(STAMP) $@ --values "$(layout_settings)" $(LAYOUT_STAMPS)/groute flow/route.tcl $(layout_stage_files)

# An ECO build hands the repair its patched layout in place of the
# routed one
ROUTED_DB    ?= $(LAYOUT_DIR)/route.odb
ROUTED_STAMP ?= $(LAYOUT_STAMPS)/route

$(LAYOUT_STAMPS)/eco: FORCE | $(ROUTED_DB)
	@$(STAMP) $@ --values "$(layout_settings)" $(ROUTED_STAMP) flow/eco.tcl flow/clock_tree.tcl \
	    $(SHIFT_SDC) $(CAPTURE_SDC) $(layout_stage_files)

# A metal-only ECO hands finishing its own stage's layout, which nothing
# may repair
FINISH_DB    ?= $(LAYOUT_DIR)/eco.odb
FINISH_STAMP ?= $(LAYOUT_STAMPS)/eco

$(LAYOUT_STAMPS)/finish: FORCE | $(FINISH_DB)
	@$(STAMP) $@ --values "$(layout_settings)" $(FINISH_STAMP) flow/finish.tcl $(layout_stage_files)

$(LAYOUT_STAMPS)/gds: FORCE | $(FINAL_DIR)/$(DESIGN).def
	@$(STAMP) $@ --values "$(LAYOUT_LEFS) $(LAYOUT_GDS) $(GDS_ALLOW_EMPTY)" $(FINAL_DIR)/$(DESIGN).def flow/gds.py

$(LAYOUT_STAMPS)/timing: FORCE | $(FINAL_DIR)/$(DESIGN).def
	@$(STAMP) $@ --values "$(layout_settings)" $(FINAL_DIR)/$(DESIGN).def flow/timing.tcl $(SHIFT_SDC) $(CAPTURE_SDC) \
	    $(layout_stage_files)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_STAMPS)/cts
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@echo "$@"; $(layout_env) STAGE_IN=$(PLACED_DB) STAGE_OUT=$@ $(PNR) flow/cts.tcl > $(LAYOUT_LOGS)/cts.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/cts.log; exit 1; }

$(LAYOUT_DIR)/spares.odb: $(LAYOUT_STAMPS)/spares
	@echo "$@"; $(layout_env) STAGE_IN=$(LAYOUT_DIR)/cts.odb STAGE_OUT=$@ SPARES_PLAN=$(SPARES_PLAN) \
	    $(PNR) flow/spares.tcl > $(LAYOUT_LOGS)/spares.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/spares.log; exit 1; }
	@grep '^spares:' $(LAYOUT_LOGS)/spares.log

$(LAYOUT_DIR)/groute.odb: $(LAYOUT_STAMPS)/groute
	@echo "$@"; $(layout_env) STAGE_IN=$(TREE_DB) STAGE_OUT=$@ $(PNR) flow/groute.tcl > $(LAYOUT_LOGS)/groute.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/groute.log; exit 1; }

$(LAYOUT_DIR)/route.odb: $(LAYOUT_STAMPS)/route
	@echo "$@"; $(layout_env) STAGE_IN=$(LAYOUT_DIR)/groute.odb STAGE_OUT=$@ $(PNR) flow/route.tcl > $(LAYOUT_LOGS)/route.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/route.log; exit 1; }

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_STAMPS)/eco
	@echo "$@"; $(layout_env) STAGE_IN=$(ROUTED_DB) STAGE_OUT=$@ $(PNR) flow/eco.tcl > $(LAYOUT_LOGS)/eco.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/eco.log; exit 1; }
	@grep '^eco:' $(LAYOUT_LOGS)/eco.log; cat $(LAYOUT_REPORTS)/eco_slack.txt

$(FINAL_DIR)/$(DESIGN).def: $(LAYOUT_STAMPS)/finish
	@echo "$@"; $(layout_env) STAGE_IN=$(FINISH_DB) $(PNR) flow/finish.tcl > $(LAYOUT_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/finish.log; exit 1; }

$(FINAL_DIR)/$(DESIGN).gds: $(LAYOUT_STAMPS)/gds
	@echo "$@"; $(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/$(DESIGN).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@ > $(LAYOUT_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }

$(LAYOUT_REPORTS)/congestion.png: $(LAYOUT_DIR)/groute.odb flow/congestion.py
	@echo "$@"; python3 flow/congestion.py $(LAYOUT_REPORTS)/route_segments.txt \
	    $(LAYOUT_REPORTS)/route_boxes.txt --adjustment "$(ROUTE_ADJUSTMENT)" -o $@ \
	    > $(LAYOUT_REPORTS)/congestion.txt && cat $(LAYOUT_REPORTS)/congestion.txt

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).def flow/image.tcl
	@echo "$@"; QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_OUT=$@ \
	    IMAGE_CLOCK_OUT=$(FINAL_DIR)/$(DESIGN)_clock.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -no_init -exit flow/image.tcl \
	    > $(LAYOUT_LOGS)/image.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/image.log; exit 1; }

$(LAYOUT_REPORTS)/timing_%.txt: $(LAYOUT_STAMPS)/timing
	@echo "$@"; $(layout_env) STAGE_IN=$(FINAL_DIR)/$(DESIGN).odb TIMING_MODE=$* \
	    STAGE_SPEF=$(FINAL_DIR)/$(DESIGN).spef $(PNR) flow/timing.tcl \
	    > $(LAYOUT_LOGS)/timing_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/timing_$*.log; exit 1; }

# --------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------

CHECK_DB   ?= $(FINAL_DIR)/$(DESIGN).odb
CHECK_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef

check_clock: $(CHECK_DB)
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@echo "$@"; $(layout_env) STAGE_IN=$(CHECK_DB) STAGE_SPEF=$(CHECK_SPEF) $(PNR) flow/check_clock.tcl \
	    > $(LAYOUT_LOGS)/check_clock.log 2>&1; status=$$?; \
	    sed -n '/^Clock /,$$p' $(LAYOUT_LOGS)/check_clock.log; exit $$status

# Macro clock gates (a build that gates its macro clocks): each macro
# clock pin driven by a leaf buffer beside it, behind a clock gate whose
# enable is the macro's own access. clock_gate_fault writes a copy of
# the database spoiled by CLOCK_GATE_FAULT (tree: a pin hung straight on
# the tree; tied: a gate's enable tied high) over CHECK_DB, for the
# sign-off's faults.
MACRO_CLOCK_ENABLES   ?= fakeram_256x64:clk:ce_in fakeregfile_128x64:wclk:wen_in fakeregfile_128x64:rclk:ren_in
CLOCK_GATE_ENABLE_PIN ?= ENA
CLOCK_GATE_TEST_PIN   ?= SE
LEAF_DISTANCE         ?= 10
TRACE_BUFFER_CELLS    ?= BUF* HB*
# A macro leaf is MACRO_CLOCK_BUFFER or a larger tree buffer, as the tree
# script sizes it behind a gate
MACRO_LEAF_CELLS      ?= BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

check_clock_gates_env = STAGE_IN=$(CHECK_DB) MACRO_CLOCK_ENABLES="$(MACRO_CLOCK_ENABLES)" \
    CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)" CLOCK_GATE_CLOCK_PIN=$(CLOCK_GATE_CLOCK_PIN) \
    CLOCK_GATE_ENABLE_PIN=$(CLOCK_GATE_ENABLE_PIN) CLOCK_GATE_TEST_PIN=$(CLOCK_GATE_TEST_PIN) \
    LEAF_BUFFER_CELLS="$(MACRO_LEAF_CELLS)" TRACE_BUFFER_CELLS="$(TRACE_BUFFER_CELLS)" \
    LEAF_DISTANCE=$(LEAF_DISTANCE) SCAN_ENABLE_PORT=$(SCAN_ENABLE_PORT)

.PHONY: check_clock_gates clock_gate_fault

check_clock_gates: $(CHECK_DB)
	@mkdir -p $(LAYOUT_LOGS)
	@echo "$@"; $(check_clock_gates_env) $(PNR) flow/check_clock_gates.tcl \
	    > $(LAYOUT_LOGS)/check_clock_gates.log 2>&1; status=$$?; \
	    grep '^fail:\|^check_clock_gates:\|^u_' $(LAYOUT_LOGS)/check_clock_gates.log; exit $$status

clock_gate_fault: $(CHECK_DB)
	@mkdir -p $(LAYOUT_LOGS)
	$(check_clock_gates_env) CLOCK_GATE_FAULT=$(CLOCK_GATE_FAULT) CLOCK_GATE_FAULT_OUT=$(CHECK_DB) \
	    $(PNR) flow/check_clock_gates.tcl > $(LAYOUT_LOGS)/clock_gate_fault.log 2>&1 \
	    || (tail -n 20 $(LAYOUT_LOGS)/clock_gate_fault.log; exit 1)
	grep '^fault:' $(LAYOUT_LOGS)/clock_gate_fault.log

SIM_MODELS   ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv

scan_shift: $(FINAL_DIR)/$(DESIGN).def tests/scan_shift_tb.sv
	NETLIST_SIM="$(NETLIST_SIM)" python3 flow/scan_shift.py $(FINAL_DIR)/$(DESIGN).v \
	    --models $(SIM_MODELS) --macro-models $(MACRO_MODELS) --bench tests/scan_shift_tb.sv \
	    --work $(LAYOUT_DIR)/scan_shift

reset_check: $(FINAL_DIR)/$(DESIGN).def tests/reset_check_tb.sv
	NETLIST_SIM="$(NETLIST_SIM)" python3 flow/reset_check.py --netlist $(FINAL_DIR)/$(DESIGN).v \
	    --models $(SIM_MODELS) --macro-models $(MACRO_MODELS) --bench tests/reset_check_tb.sv \
	    --work $(LAYOUT_DIR)/reset_check

# The same four-state reset check on the synthesized netlist, before any
# layout: a fault in the RTL reaches it after synthesis alone
.PHONY: reset_check_synth

reset_check_synth: $(SYNTH_DIR)/$(DESIGN).v tests/reset_check_tb.sv
	NETLIST_SIM="$(NETLIST_SIM)" python3 flow/reset_check.py --netlist $(SYNTH_DIR)/$(DESIGN).v \
	    --models $(SIM_MODELS) --macro-models $(MACRO_MODELS) --bench tests/reset_check_tb.sv \
	    --work $(LAYOUT_DIR)/reset_check_synth

# Worst routed slack by unit, for the run records
UNIT_PREFIXES = $(shell python3 -c "import tomllib; u = tomllib.load(open('flow/floorplan.toml', 'rb'))['units']; \
    print(' '.join(name + ' ' + ','.join(prefixes) for name, prefixes in u.items()))")

.PHONY: unit_slack

unit_slack: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(layout_env) STAGE_IN=$(FINAL_DIR)/$(DESIGN).odb STAGE_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    UNIT_PREFIXES="$(UNIT_PREFIXES)" UNIT_SLACK_REPORT=$(LAYOUT_REPORTS)/unit_slack.txt \
	    CLOCK_GATE_ENABLE_PIN=$(CLOCK_GATE_ENABLE_PIN) \
	    $(PNR) flow/unit_slack.tcl > $(LAYOUT_LOGS)/unit_slack.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/unit_slack.log; exit 1; }
	cat $(LAYOUT_REPORTS)/unit_slack.txt
