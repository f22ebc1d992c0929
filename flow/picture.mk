# ====================================================================
# picture.mk    Placement picture of the floorplan for the documents
# ====================================================================

PLACEMENT_PICTURE = $(REPORTS_DIR)/placement.png
# Named by configuration, as the layout pictures are: release 1.0's is
# doc/placement.png, ECO 1's doc/placement_eco1.png
PLACEMENT_DOC     = doc/placement$(CONFIG_SUFFIX).png

.PHONY: placement_picture

placement_picture: $(PLACEMENT_DOC)

# Regions, cells, macros and pins come from the placed DEF, which holds
# the floorplan's regions, and the clock trunk from the final DEF
$(PLACEMENT_PICTURE): $(RESULTS_DIR)/4_place.odb $(FINAL_DIR)/$(DESIGN).def flow/floorplan.toml \
        flow/placement_picture.py
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON_EXE) flow/placement_picture.py --placed-def $(RESULTS_DIR)/4_place.def \
	    --final-def $(FINAL_DIR)/$(DESIGN).def --floorplan flow/floorplan.toml \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --design $(DESIGN) -o $@

# Mapped onto the picture's own colours. Quantized to 32 colours, the
# report unit's cyan fell into the input unit's blue and the region
# fills into white.
# An ECO's picture shows its added cells instead (eco.mk).
ifeq ($(ECO),)
$(PLACEMENT_DOC): $(PLACEMENT_PICTURE)
	convert $< -resize 640x +dither -remap $< PNG8:$@
endif
