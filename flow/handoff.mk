# ====================================================================
# handoff.mk    Hand-off views of the routed block and their checks
# ====================================================================

# --------------------------------------------------------------------
# Views and folders
# --------------------------------------------------------------------

HANDOFF_DIR      ?= $(CURDIR)/build/$(DESIGN)/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS  ?= SS TT FF
HANDOFF_MODES    ?= func shift capture
HANDOFF_SIGNOFF  ?= $(CURDIR)/build/signoff/$(CONFIG)/timing
CAPTURE_SDC      ?= constraints/$(DESIGN).capture.sdc
# How the hand-off SDC picks the one reference register of each clock:
# mean, the register nearest the mean arrival at every corner; signoff,
# the register nearest, at every corner, to the one that the sign-off
# takes at that corner (see handoff_sdc.tcl)
HANDOFF_REFERENCE ?= mean

# OpenROAD, for the parasitics and the timing the views are held to: its
# extraction equals the sign-off's line for line, and the router's own
# SPEF writer and timer differ from it (see the tools notes)
TIMER            ?= openroad -no_splash -no_init -exit -threads 1

HANDOFF_LEFS     ?= $(LAYOUT_LEFS)
# OpenSTA passes no clock edge through a clock gate whose enable or test
# enable is held at 1, as scan_en is in shift mode, and would leave the
# gated registers out of the mean arrival. The run-time copies of the
# sequential libraries drop the condition on the gate's output arcs.
HANDOFF_LIB_DIR   = $(HANDOFF_WORK)/lib
handoff_libs      = $(foreach lib,$(call layout_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
handoff_sdc_of    = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),$(CAPTURE_SDC)))

HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc)
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS    := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef \
                    $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

handoff_env       = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LEFS="$(strip $(HANDOFF_LEFS))" \
                    HANDOFF_DEF=$(FINAL_DIR)/$(DESIGN).def HANDOFF_SPEF=$(HANDOFF_WORK)/$(DESIGN).spef \
                    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(strip $(call handoff_libs,$(corner)))")

.PHONY: handoff check_handoff check_dropin

handoff: $(HANDOFF_VIEWS)

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

$(LAYOUT_STAMPS)/handoff: FORCE
	@mkdir -p $(HANDOFF_WORK) $(LAYOUT_LOGS)
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(HANDOFF_LEFS) $(HANDOFF_REFERENCE)" \
	    $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v \
	    $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_sdc.py

$(HANDOFF_LIB_DIR)/%.lib: $(layout_lib_dir)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

handoff_run_libs := $(filter $(HANDOFF_LIB_DIR)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))))

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the three corners' SPEF files
# are the same extraction. Its date line is blanked so that a rebuild
# gives the same file.
$(HANDOFF_WORK)/$(DESIGN).spef: $(LAYOUT_STAMPS)/handoff
	@echo "$@"; $(handoff_env) HANDOFF_STEP=parasitics $(TIMER) flow/handoff_sdc.tcl \
	    > $(LAYOUT_LOGS)/handoff_parasitics.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/handoff_parasitics.log; exit 1; }
	sed -i '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $@

$(HANDOFF_SPEFS): $(HANDOFF_WORK)/$(DESIGN).spef
	cp $< $@

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# Each mode's reference registers come from a session with all three
# corners, then the SDC is written out without the sign-off's helper.
# Under the rule signoff, sessions of one corner each first find the
# register that the sign-off takes at that corner.
handoff_chosen    = $(if $(filter signoff,$(HANDOFF_REFERENCE)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner).chosen))

$(HANDOFF_WORK)/%.chosen: $(HANDOFF_WORK)/$(DESIGN).spef $(handoff_run_libs)
	@echo "$@"; $(handoff_env) HANDOFF_STEP=corner_references HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	    HANDOFF_MODE_SDC=$(call handoff_sdc_of,$(firstword $(subst _, ,$*))) HANDOFF_CHOSEN=$@ \
	    $(TIMER) flow/handoff_sdc.tcl > $(LAYOUT_LOGS)/handoff_chosen_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/handoff_chosen_$*.log; rm -f $@; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_WORK)/$(mode).picks: $(call handoff_chosen,$(mode))))

$(HANDOFF_WORK)/%.picks: $(HANDOFF_WORK)/$(DESIGN).spef $(handoff_run_libs)
	@echo "$@"; $(handoff_env) HANDOFF_STEP=references HANDOFF_MODE_SDC=$(call handoff_sdc_of,$*) HANDOFF_PICKS=$@ \
	    HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CHOSEN_$(corner)=$(HANDOFF_WORK)/$*_$(corner).chosen) \
	    $(TIMER) flow/handoff_sdc.tcl > $(LAYOUT_LOGS)/handoff_sdc_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).picks $(call handoff_chosen,$(mode)))

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(HANDOFF_WORK)/%.picks
	python3 flow/handoff_sdc.py $(call handoff_sdc_of,$*) --picks $< --corners "$(HANDOFF_CORNERS)" -o $@ \
	    $(if $(filter func,$*),--model-sdc $(HANDOFF_WORK)/model.sdc)

$(HANDOFF_WORK)/model.sdc: $(HANDOFF_DIR)/$(DESIGN).func.sdc

# --------------------------------------------------------------------
# Timing views and LEF abstract
# --------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_WORK)/$(DESIGN).spef $(handoff_run_libs)
	@echo "$@"; DESIGN=$(DESIGN) HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_LIBS="$(strip $(call handoff_libs,$*))" FINAL_DB=$(FINAL_DIR)/$(DESIGN).odb \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/$(DESIGN).spef HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	    $(PNR) flow/handoff.tcl > $(LAYOUT_LOGS)/handoff_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_SS.lib

# --------------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/$(DESIGN).%: $(LAYOUT_STAMPS)/handoff
	cp $(FINAL_DIR)/$(DESIGN).$* $@

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

check_handoff: $(HANDOFF_VIEWS)
	status=0; \
	python3 flow/check_handoff_sdc.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --spef $(HANDOFF_DIR)/$(DESIGN)_SS.spef \
	    $(addprefix --lef ,$(HANDOFF_LEFS)) \
	    $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(strip $(call handoff_libs,$(corner)))") \
	    --sdc-dir $(HANDOFF_DIR) $(foreach mode,$(HANDOFF_MODES),--project-sdc $(mode) $(call handoff_sdc_of,$(mode))) --signoff $(HANDOFF_SIGNOFF) \
	    --modes "$(HANDOFF_MODES)" --timer "$(firstword $(TIMER))" --jobs $(LAYOUT_THREADS) \
	    --work $(HANDOFF_WORK)/check_sdc || status=1; \
	python3 flow/check_views.py --dir $(HANDOFF_DIR) --def $(FINAL_DIR)/$(DESIGN).def --rtl rtl/$(DESIGN).sv \
	    --netlist $(HANDOFF_DIR)/$(DESIGN).v --spef $(HANDOFF_DIR)/$(DESIGN)_SS.spef --model-sdc $(HANDOFF_WORK)/model.sdc \
	    $(addprefix --lef ,$(HANDOFF_LEFS)) \
	    $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(strip $(call handoff_libs,$(corner)))") \
	    $(addprefix --waive ,$(CHECK_VIEWS_WAIVE)) --gate-cells "$(CLOCK_GATE_CELLS)" \
	    --timer "$(firstword $(TIMER))" --jobs $(LAYOUT_THREADS) --work $(HANDOFF_WORK)/check_views || status=1; \
	exit $$status

# A grade's abstract keeps the slot of the abstract its outline came from
check_dropin: $(HANDOFF_DIR)/$(DESIGN).lef
	python3 flow/check_dropin.py $< --reference $(OUTLINE_LEF)
