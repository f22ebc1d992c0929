# ====================================================================
# eco_eco2.mk    Settings of ECO 2, metal-only on the three-lane derivative
# ====================================================================

# Everything not set here is the derivative's setting (derivative_3lane.mk,
# included before this file) or release 1.0's. ECO 2 starts from the
# derivative's routed layout and changes only its metal: the new logic is
# made of the derivative's spare cells, no instance is added, removed,
# moved or resized, fill and the clock tree stay, and only V1 to M4 change.

# --------------------------------------------------------------------
# Change
# --------------------------------------------------------------------

ECO_TAG        = eco2
ECO_PATCHES    = $(DERIVATIVE_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO_SRC        = $(CURDIR)/build/$(CONFIG)/src
ECO_DESIGN     = designs/$(CONFIG).json

# The change list, written by hand from the RTL difference
ECO_CHANGES    = eco/eco2_changes.toml

# --------------------------------------------------------------------
# Metal-only stage
# --------------------------------------------------------------------

# The stage's own routing: the fix's wiring between M2 and M4, with pins
# reached by V1 from M2
ECO_METAL_LAYERS = M2-M4

# Spares are taken in the owning unit's region first, then in the
# nearest other one
ECO_METAL_REGION = apb

# The stage writes the finished layout; finishing checks it, writes the
# final views and extracts, and nothing repairs timing on it
FINISH_DB      = $(LAYOUT_DIR)/metal.odb
FINISH_STAMP   = $(LAYOUT_STAMPS)/metal
LAYOUT_GOALS   = gds image timing

# The stage's rules are in eco_metal.mk
ECO_MODE       = metal

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# The placement check reads the stage's list of used spares and freed
# cells against the start's floorplan, whose outline and regions the
# ECO keeps
CHECK_LAYOUT_OPTIONS = --planned-cells 45000 --spares $(SPARES_PLAN) --eco-list $(LAYOUT_DIR)/metal_list.toml
CHECK_FLOORPLAN_DEF  = $(ECO_START_FLOORPLAN)

# --------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------

# ECO 2 takes the derivative's slot, which the drop-in check holds its
# abstract to
OUTLINE_LEF    = $(CURDIR)/handoff/melrose_pxe_3lane/melrose_pxe.lef
