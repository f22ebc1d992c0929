# ====================================================================
# derivative_3lane.mk    Settings of the three-lane derivative by stage
# ====================================================================

# Everything not set here is release 1.0's setting in settings.mk and
# the stage makefiles. The derivative is a layout of its own, from its
# own synthesis, in its own outline.

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

# Release 1.2's function (ECO 1's patches) with three lanes and its own
# ID, applied to a copy so that rtl/ and tb/ stay as they are
export LANES          = 3
DERIVATIVE_PATCHES    = eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch \
                        derivative/rtl_3lane.patch derivative/tb_3lane.patch
DERIVATIVE_SRC        = $(CURDIR)/build/$(CONFIG)/src
DERIVATIVE_DESIGN     = designs/$(CONFIG).json
DERIVATIVE_SOURCES   := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/* model/*.py tests/*.py tests/*.sv tests/cases/*))

export RTL_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DERIVATIVE_DESIGN)'))['files']))"))

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Spare clusters by region, counted in the outline and the regions
SPARES_PLAN           = flow/spares_3lane.toml

# The glue of no unit (the engine's own cells, port and scan buffers,
# placement repairs) lies in the channels between the columns. At 3 um
# they filled at the south end of the lanes-peak and peak-path file
# channels, where the glue meets the sequencer, and the first global
# routes overflowed on the horizontal edges there (runs r38, r39).
#
# A south band 10.8 um tall took the sequencer's cells to 34% density,
# and with it the horizontal tracks just above the band, which ended the
# overflow there (run r42). The global routes still came within a track
# or two of the capacity at the path file's west edge and in the APB
# block (runs r42, r43), so the outline is sized for 53.5% instead of
# 54%, inside the placement check's point of tolerance.
FLOORPLAN_SETTINGS    = regions.channel=4.5 regions.south_height=10.8 outline.utilization=0.535

# Release 1.0's report buffer dropped the block's whole 1.09% on the one
# M7 strap pair that crosses it, and the derivative draws the same macro
# power there, so it takes the grade's grid of its own over the buffer.
# The core keeps 5.4 um M5 and M6 straps (specification, power grid).
export PDN_REPORT_M5_PITCH = 1.08
export PDN_REPORT_M6_PITCH = 2.7

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# The first global route overflowed on 7 gcell edges at the lanes'
# southeast and southwest corners, just above the sequencer's band, the
# grade's spot (run r38). Placement reads its own global routes too, as
# in the grade.
export PLACE_ROUTABILITY = 1

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# The spare cells come after the tree, so the placement checks read the
# final layout
CHECK_LAYOUT_OPTIONS  = --planned-cells 45000 --spares $(SPARES_PLAN)
CHECK_LAYOUT_DB       = $(FINAL_DIR)/$(DESIGN).def
CHECK_LAYOUT_DEF      = $(FINAL_DIR)/$(DESIGN).def

# The view check searched only the hundred worst paths of each port and
# skipped those that started at an input, which left the earliest
# clock-to-output arcs of apb_prdata unchecked. With the search held to
# registers (release 1.5), the derivative's frozen views give the
# earliest clock-to-output of apb_prdata[1] at SS 15.37 ps before flat
# timing, 0.37 ps beyond the 15 ps bound, on the side that is safe for
# the SoC's hold checks. ECO 2 keeps that path and gives 15.40 ps. That
# one arc is waived up to 15.5 ps, and no other.
CHECK_VIEWS_WAIVE     = SS:apb_prdata[1]:clock_to_output:rise:min:15.5

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# Coverage and mutants of the derivative's RTL belong to the whole run
CI_FUNCTION           = lock,design,bench
