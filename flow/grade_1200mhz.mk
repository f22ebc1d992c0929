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
# so the drop is held to release 1.0's share by closer M5 straps
# (specification, power grid section). M6 keeps its pitch: M6 straps at
# 4.32 um took 4% of its horizontal capacity and global routing then
# overflowed on M2 and M4 at the lanes' southeast corner (run r10).
export PDN_M5_PITCH       = 3.24
export PDN_MACRO_M5_PITCH = 2.16

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The grade has release 1.0's RTL and bench, whose coverage and mutants
# CI runs in release 1.0's configuration
CI_FUNCTION    = lock,design,bench
