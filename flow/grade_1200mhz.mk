# ====================================================================
# grade_1200mhz.mk    Settings of the 1.2 GHz grade by stage
# ====================================================================

# Everything not set here is release 1.0's setting in settings.mk and
# the stage makefiles.

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# clk at 833 ps, every port budget the same in absolute time
export FUNC_SDC       = $(CURDIR)/constraints/melrose_pxe_1200mhz.func.sdc

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The grade drops into release 1.0's slot, so its die and pins come from
# release 1.0's committed abstract instead of from its own cell area
export OUTLINE_LEF    = $(CURDIR)/handoff/melrose_pxe.lef

# The current rises by 941/833 and the M7 straps are fixed by the slot.
# Release 1.0's worst drop is at the report buffer, which feeds on the
# one VSS and one VDD M7 strap that cross it. On the grade's power its
# grid dropped 1.23% there and at most 0.71% elsewhere, so the core keeps
# release 1.0's pitches, and the report buffer gets M5 straps 1.08 um and
# M6 straps 2.7 um apart, which took its drop to 0.64% (specification,
# power grid section; run r11).
export PDN_REPORT_M5_PITCH = 1.08
export PDN_REPORT_M6_PITCH = 2.7

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# The grade's repairs add cells at the lanes' southeast corner, just
# above the sequencer's band, where release 1.0's global route was
# already 107% to 109% full. The grade's global route overflowed there
# by a track on one to five gcell edges in seven of eight runs, and
# wider channels or a taller south band only moved the spot (runs r13
# and r14). Placement therefore reads its own global routes too and
# makes room where they crowd.
export PLACE_ROUTABILITY = 1

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

# At 833 ps the repairs on the global routes moved two buffers of a
# clock gate's tree 40 um out of the gap between the SRAM band and the
# regions below it, which put 93 ps of skew on the routed tree (run r11).
# The balanced tree is held out of those repairs, as in the ECO stage.
export ROUTE_HOLD_TREE = 1

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The grade has release 1.0's RTL and bench, whose coverage and mutants
# CI runs in release 1.0's configuration
CI_FUNCTION    = lock,design,bench
