# ====================================================================
# melrose_pxe_lp.toml    Sign-off configuration of the low-power build
# ====================================================================

include = ["signoff/melrose_pxe_lp.limits.toml", "signoff/melrose_pxe.common.toml"]
design  = "designs/melrose_pxe_lp.json"

[files]
synth = "build/melrose_pxe_lp/synth/melrose_pxe.v"
def   = "build/melrose_pxe_lp/final/melrose_pxe.def"
gds   = "build/melrose_pxe_lp/final/melrose_pxe.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/melrose_pxe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/melrose_pxe.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/melrose_pxe.capture.sdc"]

# --------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# --------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/melrose_pxe_lp/melrose_pxe.lef"
built     = "build/melrose_pxe_lp/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_lp/melrose_pxe_*.lib"
built     = "build/melrose_pxe_lp/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe_lp/melrose_pxe.*.sdc"
built     = "build/melrose_pxe_lp/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# A macro gate that opens one cycle late loses every access of its macro
# (review item L5)
[[fault]]
patch = "tests/faults/lp_late_gate.patch"
fails = "bench:run/test=workload,cases=cases"

# A gate in front of registers that reset, with the reset left out of its
# enable (review item L3). Listed miss: the bench passes with this fault.
# The report unit's out_valid and skid_count reset on the free clock, so
# from the first edge of any reset of two cycles or more, read is high
# while words are stored and the pointer gate opens with rst still high;
# the pointers then reset. What the fault leaves is an enable that is
# unknown from power-up, which a four-state reset check of the netlist
# sees and the two-state bench does not. That check needs the build's
# layout, which does not exist yet.
[[fault]]
patch = "tests/faults/lp_gate_no_reset.patch"
fails = "bench:run/test=rst_clk,cases=cases"
