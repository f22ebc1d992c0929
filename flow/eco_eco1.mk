# ====================================================================
# eco_eco1.mk    Settings of ECO 1, the earliest-path guard
# ====================================================================

# Everything not set here is release 1.0's setting in settings.mk and
# the stage makefiles. The ECO starts from release 1.0's routed layout
# and keeps its constraints and clock. With GRADE set, the same change
# starts from that grade's routed layout instead (see eco.mk).

# --------------------------------------------------------------------
# Change
# --------------------------------------------------------------------

ECO_TAG        = eco1
ECO_PATCHES    = eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_SRC        = $(CURDIR)/build/$(CONFIG)/src
ECO_DESIGN     = designs/$(CONFIG).json

# The patched RTL, as the ECO's design description lists it
export RTL_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))"))

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

# New loads of more than this input capacitance (fF) on a net of the
# start layout get a buffer of their own. In the grade every new load
# does: on release 1.0's layout the loads joined straight to their nets
# took up to 49 ps from old paths through them (centre[18] of the peak
# unit to its divisor), more than the grade's whole margin at 833 ps,
# since their wire ran to the new cones' regions (table of loaded start
# nets, run r25).
ECO_ISOLATE_FF     = $(if $(GRADE),0,1.5)
ECO_ISOLATE_BUFFER = BUFx2_ASAP7_75t_SL
# Where the buffer of a net whose driver sits outside every region goes:
# unit, into the region of the new loads; driver, beside the driver. In
# the grade's first run (r26) the buffer on the clk reset synchronizer's
# output went 39 um off into the sequencer band, and the old paths
# through that net to srs_ready and the sequencer lost 74 ps, leaving
# 11 ps. ECO 1 keeps the rule that it was built with.
ECO_ISOLATE_PLACE  = $(if $(GRADE),driver,unit)

# The timing repair stage takes the patched layout in place of a routed
# one, and the layout ends with its GDS, pictures and timing reports
ROUTED_DB      = $(LAYOUT_DIR)/patch.odb
ROUTED_STAMP   = $(LAYOUT_STAMPS)/patch
LAYOUT_GOALS   = gds image timing

# The placement checks read the final layout against the start's
# floorplan, whose outline and regions the ECO keeps
CHECK_LAYOUT_DB     = $(FINAL_DIR)/$(DESIGN).def
CHECK_LAYOUT_DEF    = $(FINAL_DIR)/$(DESIGN).def
CHECK_FLOORPLAN_DEF = $(ECO_START_FLOORPLAN)

# Continuous integration runs the function checks and the synthesis with
# its equivalence proof; coverage and mutants belong to the whole run
CI_FUNCTION    = lock,design,bench

# --------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------

# The ECO keeps release 1.0's slot, which the drop-in check holds its
# abstract to
OUTLINE_LEF    = $(CURDIR)/handoff/melrose_pxe.lef

# The ECO's eight new pclk flops left the mean pclk arrival in the gap
# between the tree's two groups of leaves at FF, where the register
# nearest the mean at every corner sits 2.4 ps from it and the sign-off
# takes a register of the other group. Its hand-off SDC therefore names
# the register nearest to the sign-off's own pick at every corner.
# Release 1.0 and the grade keep the rule that their hand-off was built
# with.
HANDOFF_REFERENCE = signoff
