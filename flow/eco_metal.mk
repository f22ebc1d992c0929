# ====================================================================
# eco_metal.mk    Metal-only ECO stage on spare cells
# ====================================================================

# --------------------------------------------------------------------
# Stage
# --------------------------------------------------------------------

# Plan (a dry run that writes the list of used spares and freed cells),
# connections and cut branches, the fix's routing among held nets, and
# the spliced DEF read back into a database
.PHONY: eco_metal_plan

ECO_METAL_PLAN = $(LAYOUT_DIR)/metal_plan.json
ECO_METAL_LIST = $(LAYOUT_DIR)/metal_list.toml
ECO_METAL_WORK = $(LAYOUT_DIR)/metal

eco_metal_plan: $(ECO_METAL_PLAN)

$(LAYOUT_STAMPS)/metal: FORCE | $(ECO_START_DEF) $(ECO_START_CHAINS)
	@mkdir -p $(LAYOUT_STAMPS)
	@$(STAMP) $@ --values "$(TOOL_VERSION) $(ECO_TAG) $(ECO_METAL_REGION) $(ECO_METAL_LAYERS) $(ROUTE_ITERATIONS) \
	    $(LAYOUT_LEFS)" $(ECO_CHANGES) $(ECO_START_DEF) $(ECO_START_CHAINS) flow/eco_metal.py flow/defwires.py \
	    flow/eco_route.tcl flow/def_to_db.tcl

$(ECO_METAL_PLAN): $(LAYOUT_STAMPS)/metal
	@mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	python3 flow/eco_metal.py plan --changes $(ECO_CHANGES) --start-def $(ECO_START_DEF) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --region $(ECO_METAL_REGION) --tag $(ECO_TAG) \
	    --list $(ECO_METAL_LIST) -o $@ | tee $(LAYOUT_REPORTS)/metal_plan.txt

$(ECO_METAL_LIST): $(ECO_METAL_PLAN) ;

$(LAYOUT_DIR)/metal.odb: $(ECO_METAL_PLAN)
	@mkdir -p $(ECO_METAL_WORK) $(RESULTS_DIR)
	python3 flow/eco_metal.py patch --plan $< --start-def $(ECO_START_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --patched $(ECO_METAL_WORK)/patched.def --routed-nets $(ECO_METAL_WORK)/routed_nets.txt \
	    | tee $(LAYOUT_REPORTS)/metal_patch.txt
	THREADS=$(LAYOUT_THREADS) ECO_LEFS="$(LAYOUT_LEFS)" ECO_LAYERS=$(ECO_METAL_LAYERS) \
	    ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) python3 flow/eco_metal.py route --plan $< \
	    --patched $(ECO_METAL_WORK)/patched.def --routed-nets $(ECO_METAL_WORK)/routed_nets.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --router "$(PNR) flow/eco_route.tcl" --work $(ECO_METAL_WORK) \
	    -o $(ECO_METAL_WORK)/spliced.def | tee $(LAYOUT_REPORTS)/metal_route.txt
	ECO_LEFS="$(LAYOUT_LEFS)" STAGE_DEF=$(ECO_METAL_WORK)/spliced.def STAGE_OUT=$@ \
	    $(PNR) flow/def_to_db.tcl > $(LAYOUT_LOGS)/metal_db.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/metal_db.log; exit 1; }
	cp $(ECO_START_CHAINS) $(RESULTS_DIR)/scan_chains.txt

# --------------------------------------------------------------------
# Timing of the changed cones
# --------------------------------------------------------------------

# The changed cones run from the APB inputs to apb_pslverr and the ID
# bits of apb_prdata, with nothing registered between the two 3.6 ns
# budgets. They are timed at the slow corner on the derivative's layout
# before the change list is written, and on the ECO's after it.
.PHONY: eco_cones_start eco_cones_final

ECO_CONES_INPUTS  = apb_paddr* apb_pwrite apb_psel apb_penable
ECO_CONES_OUTPUTS = apb_pslverr apb_prdata[0] apb_prdata[1] apb_prdata[2]

eco_cones_start eco_cones_final: eco_cones_%:
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(layout_env) STAGE_IN=$(if $(filter start,$*),$(ECO_START_DB),$(FINAL_DIR)/$(DESIGN).odb) \
	    STAGE_SPEF=$(if $(filter start,$*),$(ECO_START_SPEF),$(FINAL_DIR)/$(DESIGN).spef) \
	    ECO_CONES_INPUTS="$(ECO_CONES_INPUTS)" ECO_CONES_OUTPUTS="$(ECO_CONES_OUTPUTS)" \
	    ECO_CONES_REPORT=$(LAYOUT_REPORTS)/eco_cones_$*.txt \
	    $(PNR) flow/eco_cones.tcl > $(LAYOUT_LOGS)/eco_cones_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/eco_cones_$*.log; exit 1; }
	@grep '^eco_cones:' $(LAYOUT_LOGS)/eco_cones_$*.log

# --------------------------------------------------------------------
# Masks
# --------------------------------------------------------------------

# The layers that the fix must keep, compared with the start's: no shape
# added or removed on V4 to M7, and on M1 only V1 via pads that lie inside
# the cell pins they land on
.PHONY: check_masks

ECO_KEPT_LAYERS = M1,V4,M5,V5,M6,V6,M7

check_masks: $(FINAL_DIR)/$(DESIGN).def
	python3 flow/check_masks.py --start $(ECO_START_DEF) --final $< $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --layers $(ECO_KEPT_LAYERS)

# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

# The changed area as routed: the fix's new wires by layer, the kept
# wires of the nets it touched in grey, used spares, freed cells and the
# cells whose pins moved. Named by configuration, like the layout's.
.PHONY: eco_picture

ECO_AREA_PICTURE = $(LAYOUT_REPORTS)/eco_area.png
ECO_AREA_DOC     = doc/eco_area$(CONFIG_SUFFIX).png

eco_picture: $(ECO_AREA_DOC)

$(ECO_AREA_PICTURE): $(FINAL_DIR)/$(DESIGN).def $(ECO_METAL_PLAN) flow/eco_picture.py flow/defwires.py
	$(PYTHON_EXE) flow/eco_picture.py --start-def $(ECO_START_DEF) --final-def $(FINAL_DIR)/$(DESIGN).def \
	    --plan $(ECO_METAL_PLAN) $(addprefix --lef ,$(LAYOUT_LEFS)) -o $@

$(ECO_AREA_DOC): $(ECO_AREA_PICTURE)
	convert $< -resize 900x -colors 32 PNG8:$@

# --------------------------------------------------------------------
# Sign-off inputs
# --------------------------------------------------------------------

# The stage needs neither the patched sources nor their synthesis, but
# the sign-off reads both: the design description's RTL and bench, and
# the resynthesized netlist that its equivalence check compares with
layout: $(SYNTH_DIR)/$(DESIGN).v
