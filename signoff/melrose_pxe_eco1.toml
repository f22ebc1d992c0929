# ====================================================================
# melrose_pxe_eco1.toml    Sign-off configuration of ECO 1
# ====================================================================

include = ["signoff/melrose_pxe_eco1.limits.toml", "signoff/melrose_pxe.common.toml"]
design  = "designs/melrose_pxe_eco1.json"

[files]
synth = "build/melrose_pxe_eco1/synth/melrose_pxe.v"
def   = "build/melrose_pxe_eco1/final/melrose_pxe.def"
gds   = "build/melrose_pxe_eco1/final/melrose_pxe.gds"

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
# Start
# --------------------------------------------------------------------

# Release 1.0's routed layout. The patch adds cells on free sites and
# moves none; fill is renewed where new cells took its sites, the cells
# that read nothing after the rewiring are removed, and each new
# register is a new sink of its clock's tree.
[frozen]
start  = "build/melrose_pxe/final/melrose_pxe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill renewed around the new cells; removed cells read nothing after the patch; new registers are new clock sinks"

# --------------------------------------------------------------------
# Size of the ECO
# --------------------------------------------------------------------

# Set before the first layout run: the plan's estimate was about 500
# cells, and the patch plan of the ECO's RTL counts 577 with its new
# registers, to which the limit adds room for hold and repair buffers
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_moved"
max    = 0

# --------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# --------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/melrose_pxe_eco1/melrose_pxe.lef"
built     = "build/melrose_pxe_eco1/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_eco1/melrose_pxe_*.lib"
built     = "build/melrose_pxe_eco1/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe_eco1/melrose_pxe.*.sdc"
built     = "build/melrose_pxe_eco1/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# The own checks of the ECO's build, each on a damaged copy of its
# files, as in release 1.0's configuration

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/melrose_pxe_eco1/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_eco1/final/melrose_pxe.def --floorplan-def build/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_eco1/flow/results/scan_chains.txt --limits signoff/melrose_pxe_eco1.limits.toml"
says    = "FAIL  path file flops"
needs   = ["build/melrose_pxe_eco1/final/melrose_pxe.def", "build/flow/results/2_floorplan.def", "build/melrose_pxe_eco1/flow/results/scan_chains.txt"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe_eco1/final/melrose_pxe.spef"
command = "make check_clock ECO=eco1 CHECK_DB=build/melrose_pxe_eco1/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe_eco1/final/melrose_pxe.odb", "build/melrose_pxe_eco1/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe_eco1/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_eco1/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_eco1/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe_eco1/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_eco1/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_eco1/final/melrose_pxe.v"]

# A fault of the change: one of the ECO's new registers left out of its
# chain, its successor fed from its predecessor
[[fault]]
name    = "new_flop_unchained"
build   = "python3 tests/faults/bypass_scan_flop.py build/melrose_pxe_eco1/final/melrose_pxe.v --instance u_apb.early_guard[0]$_DFFE_PP_"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_eco1/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_eco1/final/melrose_pxe.v"]

# The drop-in slot: the ECO's abstract keeps release 1.0's
[[fault]]
name    = "dropin_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/melrose_pxe_eco1/handoff/melrose_pxe.lef"
command = "python3 flow/check_dropin.py build/melrose_pxe_eco1/handoff/melrose_pxe.lef --reference handoff/melrose_pxe.lef"
says    = "check_dropin: FAIL"
needs   = ["build/melrose_pxe_eco1/handoff/melrose_pxe.lef"]
