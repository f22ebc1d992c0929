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

# The current rises by 941/833 and the M7 straps are fixed by the slot,
# so the M5 and M6 straps and the M5 straps over the macros are set 20%
# closer to hold the drop to release 1.0's share (specification, power
# grid section)
export PDN_M5_PITCH       = 4.32
export PDN_M6_PITCH       = 4.32
export PDN_MACRO_M5_PITCH = 2.16
