# ====================================================================
# power_lp.mk    Settings of the low-power build by stage
# ====================================================================

# Everything not set here is release 1.0's setting in settings.mk and
# the stage makefiles. The low-power build is a new layout of release
# 1.2's function, from its own synthesis, in release 1.0's slot.

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

# Release 1.2's function (ECO 1's patches) with the macro clocks gated
# to their accesses and the report unit's words gated to their loads,
# applied to a copy so that rtl/ and tb/ stay as they are. The bench,
# model and cases are ECO 1's, unchanged.
DERIVATIVE_PATCHES    = eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch eco/lp_rtl.patch
DERIVATIVE_SRC        = $(CURDIR)/build/$(CONFIG)/src
DERIVATIVE_DESIGN     = designs/$(CONFIG).json
DERIVATIVE_SOURCES   := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/* model/*.py tests/*.py tests/*.sv tests/cases/*))

export RTL_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DERIVATIVE_DESIGN)'))['files']))"))

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The build drops into release 1.0's slot, so its die and pins come from
# release 1.0's committed abstract, as in the grade
export OUTLINE_LEF    = $(CURDIR)/handoff/melrose_pxe.lef

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Gate branches held to 15 ps of the registers' mean, from release 1.0's
# 20. With 20, both ends of the routed skew were the lanes' slot gate
# branches (lane 3's gain gate at 249.7 ps, lane 1's theta gate at
# 329.6 ps), 79.9 ps apart against the limit of 80; with 15 the skew was
# 50.6 ps and the insertion delay 304.5 ps (run records of release 1.6).
CTS_GATE_WINDOW = 15

# Output port buffers left far from their pins are moved beside them at
# the clock tree stage (flow/power_lp_hook.tcl), after the flow's own hook
export BASE_LAYOUT_HOOK := $(CURDIR)/tools/layout_hook.tcl
LAYOUT_HOOK           = $(CURDIR)/flow/power_lp_hook.tcl

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# Coverage and mutants of the patched RTL belong to the whole run
CI_FUNCTION           = lock,design,bench
