# ====================================================================
# melrose_pxe.toml    Sign-off configuration of melrose_pxe
# ====================================================================

include = "signoff/melrose_pxe.limits.toml"
design  = "design.json"

[files]
synth = "build/melrose_pxe/synth/melrose_pxe.v"
def   = "build/melrose_pxe/final/melrose_pxe.def"
gds   = "build/melrose_pxe/final/melrose_pxe.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/melrose_pxe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/melrose_pxe.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets the specification leaves to the block
# --------------------------------------------------------------------

# Scan ports are idle in functional mode; they get the reports' budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Tester timing in shift mode, half of the 10 ns period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; scan ports stand unconnected in the RTL"
