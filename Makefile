# ====================================================================
# Makefile    Build flow of melrose_pxe
# ====================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk

# A speed grade is the same design under settings of its own, built in
# a folder of its own, for example make signoff GRADE=1200mhz. An ECO is
# a patch on a routed layout, built likewise: ECO=eco1 on release 1.0's,
# GRADE=1200mhz ECO=eco1 on the grade's. A derivative is another build
# of the design with its own sources and layout (DERIVATIVE=3lane), and
# its ECOs are metal-only ones on its routed layout (DERIVATIVE=3lane
# ECO=eco2).
DERIVATIVE  ?=
POWER       ?=
GRADE       ?=
ECO         ?=
ECOS         = $(if $(POWER),,$(if $(DERIVATIVE),eco2,eco1))
CONFIG_SUFFIX = $(if $(DERIVATIVE),_$(DERIVATIVE))$(if $(POWER),_$(POWER))$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))
CONFIG       = $(DESIGN)$(CONFIG_SUFFIX)
ifneq ($(DERIVATIVE),)
include flow/derivative_$(DERIVATIVE).mk
endif
ifneq ($(POWER),)
include flow/power_$(POWER).mk
endif
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
ifneq ($(ECO),)
include flow/eco_$(ECO).mk
endif

FLOW_HOME   ?= /opt/orfs/flow
WORK_DIR     = $(CURDIR)/build$(if $(DERIVATIVE)$(POWER)$(GRADE)$(ECO),/$(CONFIG))
BUILD_DIR    = $(WORK_DIR)/flow
SYNTH_DIR    = $(CURDIR)/build/$(CONFIG)/synth
LAYOUT_DIR   = $(WORK_DIR)/backend
FINAL_DIR    = $(CURDIR)/build/$(CONFIG)/final
HANDOFF_DIR  = $(CURDIR)/build/$(CONFIG)/handoff
RESULTS_DIR  = $(BUILD_DIR)/results
REPORTS_DIR  = $(BUILD_DIR)/reports
LOG_DIR      = $(BUILD_DIR)/logs
STAMP_DIR    = $(BUILD_DIR)/stamps

include tools/tools.mk
include tools/layout.mk

export FLOW_DIR    = $(CURDIR)/flow
export RESULTS_DIR
export REPORTS_DIR
export PLAN        = $(RESULTS_DIR)/floorplan_plan.tcl

# Each stage runs again only when the hash of its inputs' content, kept
# in its stamp, changes, whatever the dates of the files
STAMP       = python3 flow/stamp.py
LIBRARIES   = flow/libraries.tcl

include flow/backend.mk
include flow/picture.mk
include flow/risk.mk
include flow/handoff.mk
ifneq ($(ECO),)
include flow/eco.mk
include tools/eco.mk
ifeq ($(ECO_MODE),metal)
include flow/eco_metal.mk
endif
endif
ifneq ($(DERIVATIVE)$(POWER),)
ifeq ($(ECO),)
include flow/derivative.mk
endif
endif

.PHONY: synth floorplan scan place flow equivalence checks pictures clean FORCE

synth:     $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
scan:      $(RESULTS_DIR)/3_scan.odb
place:     $(RESULTS_DIR)/4_place.odb
flow:      place

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(LANES) $(DONT_USE_CELLS) $(RTL_FILES)" \
	    $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SDC_HELPER_DIR)/sdc.tcl

$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR) $(REPORTS_DIR)
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -n 20 $(LOG_DIR)/1_synth.log; exit 1)
	python3 flow/cell_report.py $@ --lib-dir $(LIB_DIR) | tee $(REPORTS_DIR)/synth_cells_by_unit.txt

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

$(STAMP_DIR)/floorplan: FORCE | $(SYNTH_DIR)/$(DESIGN).v
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(TAP_CELL) $(TAP_DISTANCE) $(PDN_M5_PITCH) $(PDN_M6_PITCH) \
	    $(PDN_M7_PITCH) $(PDN_MACRO_M5_PITCH) $(PDN_REPORT_M5_PITCH) $(PDN_REPORT_M6_PITCH) $(FLOORPLAN_SETTINGS) \
	    $(DONT_USE_CELLS)" \
	    $(SYNTH_DIR)/$(DESIGN).v $(FUNC_SDC) $(LIBRARIES) flow/floorplan.py flow/netlist_area.py \
	    flow/floorplan.toml flow/floorplan.tcl flow/pdn.tcl $(OUTLINE_LEF) $(SPARES_PLAN)

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	python3 flow/floorplan.py $(SYNTH_DIR)/$(DESIGN).v --lib-dir $(LIB_DIR) --lef-dir $(LEF_DIR) \
	    $(if $(OUTLINE_LEF),--outline-lef $(OUTLINE_LEF)) $(addprefix --set ,$(FLOORPLAN_SETTINGS)) \
	    $(if $(SPARES_PLAN),--spares $(SPARES_PLAN)) \
	    -o $(PLAN) | tee $(REPORTS_DIR)/floorplan_regions.txt
	NETLIST=$(SYNTH_DIR)/$(DESIGN).v $(PNR) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	    || (tail -n 20 $(LOG_DIR)/2_floorplan.log; exit 1)

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

$(STAMP_DIR)/scan: FORCE | $(RESULTS_DIR)/2_floorplan.odb
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(SCAN_CHAINS_CLK) $(SCAN_KEEP_OUT) $(PLACE_DENSITY) $(PLACE_SEED)" \
	    $(RESULTS_DIR)/2_floorplan.odb $(FUNC_SDC) $(LIBRARIES) flow/scan.tcl

$(RESULTS_DIR)/3_scan.odb: $(STAMP_DIR)/scan
	$(PNR) flow/scan.tcl > $(LOG_DIR)/3_scan.log 2>&1 || (tail -n 20 $(LOG_DIR)/3_scan.log; exit 1)
	grep '^scan:' $(LOG_DIR)/3_scan.log

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

$(STAMP_DIR)/place: FORCE | $(RESULTS_DIR)/3_scan.odb
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(PLACE_DENSITY) $(PLACE_SEED) $(PLACE_PAD) $(MIN_LAYER) $(MAX_LAYER) \
	    $(SETUP_MARGIN) $(REPORT_SLACK) $(PLACE_ROUTABILITY)" \
	    $(RESULTS_DIR)/3_scan.odb $(PLAN) $(FUNC_SDC) $(LIBRARIES) flow/place.tcl flow/regions.tcl flow/report_timing.tcl $(PNR_HOOKS)

$(RESULTS_DIR)/4_place.odb: $(STAMP_DIR)/place
	$(PNR) flow/place.tcl > $(LOG_DIR)/4_place.log 2>&1 || (tail -n 20 $(LOG_DIR)/4_place.log; exit 1)
	grep '^timing:\|^area:\|^slack:\|^tns:' $(LOG_DIR)/4_place.log

# --------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------

CHECK_LAYOUT_DB     ?= $(RESULTS_DIR)/4_place.odb
CHECK_LAYOUT_DEF    ?= $(RESULTS_DIR)/4_place.def
CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_floorplan.def

checks: $(CHECK_LAYOUT_DB)
	python3 flow/check_layout.py --def $(CHECK_LAYOUT_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) \
	    --lef-dir $(LEF_DIR) --chains $(RESULTS_DIR)/scan_chains.txt --limits signoff/$(CONFIG).limits.toml \
	    $(CHECK_LAYOUT_OPTIONS)

# --------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------

pictures: $(REPORTS_DIR)/floorplan.png $(REPORTS_DIR)/place.png

$(REPORTS_DIR)/floorplan.png: $(RESULTS_DIR)/2_floorplan.odb flow/picture.tcl
$(REPORTS_DIR)/place.png: $(RESULTS_DIR)/4_place.odb flow/picture.tcl

$(REPORTS_DIR)/%.png:
	PICTURE_DEF=$(patsubst %.odb,%.def,$<) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1 \
	    || (tail -n 20 $(LOG_DIR)/picture_$*.log; exit 1)

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/$(CONFIG).toml
SIGNOFF_OUT    = build/signoff
SIGNOFF_FLAGS ?=

CI_FUNCTION   ?= lock,design,bench,coverage,mutants
CI_GRADES      = 1200mhz
CI_DERIVATIVES = 3lane
CI_POWERS      = lp
# A grade's ECOs, as ci-eco-<grade>-<eco>
CI_GRADE_ECOS  = $(foreach grade,$(CI_GRADES),$(addprefix ci-eco-$(grade)-,$(ECOS)))
# A derivative's ECOs, as ci-eco-<derivative>-<eco>
CI_DERIVATIVE_ECOS = $(addprefix ci-eco-3lane-,eco2)

.PHONY: ci ci-model ci-function ci-layout $(addprefix ci-grade-,$(CI_GRADES)) $(addprefix ci-eco-,$(ECOS)) \
        $(CI_GRADE_ECOS) $(addprefix ci-derivative-,$(CI_DERIVATIVES)) $(CI_DERIVATIVE_ECOS) \
        $(addprefix ci-power-,$(CI_POWERS))

ci: ci-model
	$(MAKE) -j7 ci-function ci-layout $(addprefix ci-grade-,$(CI_GRADES)) $(addprefix ci-eco-,$(ECOS)) \
	    $(CI_GRADE_ECOS) $(addprefix ci-derivative-,$(CI_DERIVATIVES)) $(CI_DERIVATIVE_ECOS) \
	    $(addprefix ci-power-,$(CI_POWERS))

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-function-$(CONFIG)

# Static pattern rules, since make skips the implicit rule search for a
# phony target and would leave the part out without a word
$(addprefix ci-grade-,$(CI_GRADES)): ci-grade-%:
	$(MAKE) GRADE=$* ci-function ci-layout

$(addprefix ci-eco-,$(ECOS)): ci-eco-%:
	$(MAKE) ECO=$* ci-function ci-eco

$(CI_GRADE_ECOS): ci-eco-%:
	$(MAKE) GRADE=$(firstword $(subst -, ,$*)) ECO=$(lastword $(subst -, ,$*)) ci-function ci-eco

$(CI_DERIVATIVE_ECOS): ci-eco-3lane-%:
	$(MAKE) DERIVATIVE=3lane ECO=$* ci-function ci-eco

# A low-power build: function checks on its patched RTL, the flow to
# placement, equivalence, the floorplan checks and the early sign-off run
$(addprefix ci-power-,$(CI_POWERS)): ci-power-%:
	$(MAKE) POWER=$* ci-function ci-layout

$(addprefix ci-derivative-,$(CI_DERIVATIVES)): ci-derivative-%:
	$(MAKE) DERIVATIVE=$* ci-function ci-derivative

ci-layout: flow
	$(MAKE) equivalence checks
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci-early-$(CONFIG)

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The whole sign-off run, then the project's own checks, the hand-off
# checks and the risk-path report; every one runs, and the target fails
# if any of them failed. The run of release 1.0 or of a grade goes on to
# each of its ECOs (GRADE is passed on).
.PHONY: signoff

signoff: layout
	$(MAKE) -j3 handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in checks check_clock scan_shift reset_check check_handoff risk_paths $(if $(GRADE)$(ECO)$(POWER),check_dropin) \
	        $(if $(POWER),check_clock_gates) \
	        $(if $(filter metal,$(ECO_MODE)),check_masks eco_cones_final); do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(if $(ECO),,for eco in $(ECOS); do $(MAKE) signoff ECO=$$eco SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; done;) \
	exit $$status

# The routed layout reduced to 640 pixels and 32 colours: release 1.0's
# for the README, the others for the specification. Each configuration's
# picture carries its name, so no build writes another's.
LAYOUT_PICTURE = doc/layout$(CONFIG_SUFFIX).png

$(LAYOUT_PICTURE): $(FINAL_DIR)/$(DESIGN).png
	convert $< -resize 640x -colors 32 PNG8:$@

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR)

FORCE:
