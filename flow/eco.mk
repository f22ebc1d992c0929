# ====================================================================
# eco.mk    Functional ECO stages on a released routed layout
# ====================================================================

.PHONY: eco_src eco_start eco_points eco_plan eco_patch ci-eco

ECO_PLAN     = $(LAYOUT_DIR)/patch_plan.tcl
ECO_POINTS   = $(LAYOUT_DIR)/points.txt
ECO_CHAINS   = $(RESULTS_DIR)/scan_chains.txt
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/* model/*.py tests/*.py tests/*.sv tests/cases/*))

eco_src:    $(ECO_SRC)/applied
eco_points: $(ECO_POINTS)
eco_plan:   $(ECO_PLAN)
eco_patch:  $(LAYOUT_DIR)/patch.odb

# --------------------------------------------------------------------
# Start
# --------------------------------------------------------------------

# The ECO patches the configuration named by the same settings without
# ECO: release 1.0, the grade named by GRADE or the derivative named by
# DERIVATIVE. Its synthesized netlist is the reference for the changed
# compare points; its routed database, final netlist and scan chains are
# what the patch edits, and its floorplan holds the regions that the new
# cells go into.
ECO_BASE            = $(DESIGN)$(if $(DERIVATIVE),_$(DERIVATIVE))$(if $(GRADE),_$(GRADE))
ECO_BASE_FLOW       = $(CURDIR)/build$(if $(DERIVATIVE)$(GRADE),/$(ECO_BASE))/flow
ECO_START_SYNTH     = $(CURDIR)/build/$(ECO_BASE)/synth/$(DESIGN).v
ECO_START_DB        = $(CURDIR)/build/$(ECO_BASE)/final/$(DESIGN).odb
ECO_START_NETLIST   = $(CURDIR)/build/$(ECO_BASE)/final/$(DESIGN).v
ECO_START_DEF       = $(CURDIR)/build/$(ECO_BASE)/final/$(DESIGN).def
ECO_START_CHAINS    = $(ECO_BASE_FLOW)/results/scan_chains.txt
ECO_START_FLOORPLAN = $(ECO_BASE_FLOW)/results/2_floorplan.def

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

# The frozen RTL, bench, model and cases are copied and patched, so that
# release 1.0 still builds from the tree as it stands
$(LAYOUT_STAMPS)/src: FORCE
	@$(STAMP) $@ --values "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_SRC)/applied: $(LAYOUT_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(STAMP_DIR)/synth: | $(ECO_SRC)/applied

# --------------------------------------------------------------------
# Start layout
# --------------------------------------------------------------------

# The start is built in its own configuration first, GRADE passed on
eco_start:
	$(MAKE) ECO= gds

$(ECO_START_SYNTH) $(ECO_START_DB) $(ECO_START_NETLIST) $(ECO_START_CHAINS) $(ECO_START_FLOORPLAN) \
        $(ECO_START_DEF): | eco_start ;

# --------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------

# Cells of the changed cones, their nets, and the pins they rewire
$(ECO_PLAN): $(ECO_POINTS) $(SYNTH_DIR)/$(DESIGN).v $(ECO_START_NETLIST) flow/eco_patch.py flow/gatelevel.py \
        flow/floorplan.toml
	@mkdir -p $(LAYOUT_REPORTS)
	python3 flow/eco_patch.py --new $(SYNTH_DIR)/$(DESIGN).v --old $(ECO_START_NETLIST) --points $(ECO_POINTS) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --floorplan flow/floorplan.toml --tag $(ECO_TAG) -o $@ \
	    | tee $(LAYOUT_REPORTS)/eco_plan.txt

$(LAYOUT_STAMPS)/patch: FORCE | $(ECO_PLAN) $(ECO_START_DB) $(ECO_START_CHAINS)
	@$(STAMP) $@ --values "$(layout_settings) $(ECO_TAG) $(ECO_ISOLATE_FF) $(ECO_ISOLATE_BUFFER) $(ECO_ISOLATE_PLACE)" $(ECO_PLAN) $(ECO_START_DB) $(ECO_START_CHAINS) \
	    flow/eco_patch.tcl flow/clock_tree.tcl $(layout_stage_files)

$(LAYOUT_DIR)/patch.odb: $(LAYOUT_STAMPS)/patch
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS) $(RESULTS_DIR)
	@echo "$@"; $(layout_env) STAGE_IN=$(ECO_START_DB) STAGE_OUT=$@ ECO_PLAN=$(ECO_PLAN) ECO_TAG=$(ECO_TAG) \
	    ECO_ISOLATE_FF=$(ECO_ISOLATE_FF) ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER) ECO_ISOLATE_PLACE=$(ECO_ISOLATE_PLACE) \
	    ECO_CHAINS_IN=$(ECO_START_CHAINS) ECO_CHAINS_OUT=$(ECO_CHAINS) $(PNR) flow/eco_patch.tcl \
	    > $(LAYOUT_LOGS)/patch.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/patch.log; exit 1; }
	@grep '^eco_patch:' $(LAYOUT_LOGS)/patch.log

$(ECO_CHAINS): $(LAYOUT_DIR)/patch.odb

# --------------------------------------------------------------------
# Start nets that the patch loads
# --------------------------------------------------------------------

# Setup slack through every start net that gains a load (the plan's
# joins), on the start layout before the run and on the patched layout
# after it, each at the configuration's own clock
.PHONY: eco_loads_start eco_loads_final

ECO_LOAD_NETS   = $(LAYOUT_DIR)/load_nets.txt
ECO_START_SPEF  = $(CURDIR)/build/$(ECO_BASE)/final/$(DESIGN).spef

$(ECO_LOAD_NETS): $(ECO_PLAN)
	sed -n 's/^eco_join {\([^}]*\)}.*/\1/p' $< > $@

eco_loads_start eco_loads_final: eco_loads_%: $(ECO_LOAD_NETS)
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(layout_env) STAGE_IN=$(if $(filter start,$*),$(ECO_START_DB),$(FINAL_DIR)/$(DESIGN).odb) \
	    STAGE_SPEF=$(if $(filter start,$*),$(ECO_START_SPEF),$(FINAL_DIR)/$(DESIGN).spef) \
	    ECO_LOAD_NETS=$(ECO_LOAD_NETS) ECO_LOAD_REPORT=$(LAYOUT_REPORTS)/eco_loads_$*.txt \
	    $(PNR) flow/eco_loads.tcl > $(LAYOUT_LOGS)/eco_loads_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/eco_loads_$*.log; exit 1; }
	@grep '^eco_loads:' $(LAYOUT_LOGS)/eco_loads_$*.log

# A grade's table sets each endpoint beside what the same signal cost in
# the same ECO on release 1.0's layout (before the run), and beside what
# it cost in this layout (after it). The ECO's reports on release 1.0
# come from make ECO=eco1 eco_loads_start eco_loads_final, run first:
# a make of release 1.0 called from here would take the grade's
# exported settings with it.
ifneq ($(GRADE),)
.PHONY: eco_loads_table eco_loads_cost

ECO_LOADS_REFERENCE = $(CURDIR)/build/$(DESIGN)_$(ECO)/backend/reports
ECO_LOADS_PERIOD    = $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(ECO_DESIGN)'))['clocks'] if c['port'] == 'clk'))") ns

$(ECO_LOADS_REFERENCE)/eco_loads_start.txt $(ECO_LOADS_REFERENCE)/eco_loads_final.txt:
	@echo "eco_loads: $@ is missing; run make ECO=$(ECO) eco_loads_start eco_loads_final first"; exit 1

eco_loads_table: eco_loads_start $(ECO_LOADS_REFERENCE)/eco_loads_start.txt $(ECO_LOADS_REFERENCE)/eco_loads_final.txt
	python3 flow/eco_loads.py --start $(LAYOUT_REPORTS)/eco_loads_start.txt \
	    --ref-start $(ECO_LOADS_REFERENCE)/eco_loads_start.txt --ref-final $(ECO_LOADS_REFERENCE)/eco_loads_final.txt \
	    --period "$(ECO_LOADS_PERIOD)" -o $(LAYOUT_REPORTS)/eco_loads_table.txt > /dev/null
	tail -n 1 $(LAYOUT_REPORTS)/eco_loads_table.txt

eco_loads_cost: eco_loads_start eco_loads_final
	python3 flow/eco_loads.py --start $(LAYOUT_REPORTS)/eco_loads_start.txt \
	    --ref-start $(LAYOUT_REPORTS)/eco_loads_start.txt --ref-final $(LAYOUT_REPORTS)/eco_loads_final.txt \
	    --period "$(ECO_LOADS_PERIOD)" --ref-name "this ECO" -o $(LAYOUT_REPORTS)/eco_loads_cost.txt > /dev/null
	tail -n 1 $(LAYOUT_REPORTS)/eco_loads_cost.txt
endif

# --------------------------------------------------------------------
# Checks and continuous integration
# --------------------------------------------------------------------

# The patched model's tests, synthesis of the patched RTL with its proof,
# and the early sign-off run on that netlist
ci-eco: $(SYNTH_DIR)/$(DESIGN).v
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py
	$(MAKE) ECO=$(ECO) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/$(DESIGN).v --out $(SIGNOFF_OUT)/ci-early-$(CONFIG)

ci-function: | $(ECO_SRC)/applied

# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

# The ECO's placement by unit, with the cells it added in black
ECO_PICTURE = $(LAYOUT_REPORTS)/eco_placement.png

$(ECO_PICTURE): $(FINAL_DIR)/$(DESIGN).def flow/placement_picture.py flow/floorplan.toml | eco_start
	$(PYTHON_EXE) flow/placement_picture.py --placed-def $(FINAL_DIR)/$(DESIGN).def \
	    --final-def $(FINAL_DIR)/$(DESIGN).def --start-def $(ECO_START_DEF) --floorplan flow/floorplan.toml \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --design $(CONFIG) -o $@

$(PLACEMENT_DOC): $(ECO_PICTURE)
	convert $< -resize 640x +dither -remap $< PNG8:$@
