# ====================================================================
# eco.mk    Changed compare points of an ECO, by the equivalence checker
# ====================================================================

# Release 1.0's synthesized netlist against the patched one, registers
# paired by name. The start netlist gets a stand-in for each register
# that only the patched one has, since a point that reads an unpaired
# register is not compared in full. One sweep of the checker under the
# pairs of names then lists every compare point that is left, each as
# differing or undecided; exit code 2 (inconclusive, points left) is the
# expected answer, and an undecided point stops the build.
ECO_EQUIV_DIR = $(realpath build)/$(CONFIG)/flow/eco_points

$(ECO_POINTS): $(SYNTH_DIR)/$(DESIGN).v $(ECO_START_SYNTH) tools/eco.mk tools/eco_points.py
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in $(LAYOUT_DIR)
	python3 tools/eco_points.py stub --start $(ECO_START_SYNTH) --new $(SYNTH_DIR)/$(DESIGN).v \
	    -o $(ECO_EQUIV_DIR)/in/start.v
	cp $(SYNTH_DIR)/$(DESIGN).v $(ECO_EQUIV_DIR)/in/changed.v
	printf '%s\n' \
	    "input_paths: ['in/start.v', 'in/changed.v']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "registers: paired" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "search: points" \
	    "report_json: report.json" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    test $$status -eq 2 || { tail -n 12 eqcheck.log; echo "eco points: the checker ended with $$status"; exit 1; }
	python3 tools/eco_points.py points $(ECO_EQUIV_DIR)/report.json --new $(SYNTH_DIR)/$(DESIGN).v \
	    --added $(ECO_EQUIV_DIR)/in/start.v.added -o $@
