# ====================================================================
# melrose_pxe.toml    Sign-off configuration of melrose_pxe
# ====================================================================

include = ["signoff/melrose_pxe.limits.toml", "signoff/melrose_pxe.common.toml"]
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

[[mode]]
name = "capture"
sdc  = ["constraints/melrose_pxe.capture.sdc"]

# --------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# --------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/melrose_pxe.lef"
built     = "build/melrose_pxe/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_*.lib"
built     = "build/melrose_pxe/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe.*.sdc"
built     = "build/melrose_pxe/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# Each own check gets a damaged copy of the signed-off files. The checks
# run by their scripts on relative paths, since a copy's make would see
# new stamp values and rebuild the layout. check_clock is the exception:
# with CHECK_DB given as a relative path its prerequisite has no rule.

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/flow/results/4_place.def"
command = "python3 flow/check_layout.py --def build/flow/results/4_place.def --floorplan-def build/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/flow/results/scan_chains.txt"
says    = "FAIL  path file flops"
needs   = ["build/flow/results/4_place.def", "build/flow/results/2_floorplan.def"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe/final/melrose_pxe.spef"
command = "make check_clock CHECK_DB=build/melrose_pxe/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe/final/melrose_pxe.odb", "build/melrose_pxe/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe/final/melrose_pxe.v"]

# The design review's findings of high severity, each undone in the RTL

[[fault]]
patch = "tests/faults/r1_overwrite_waiting_pair.patch"
fails = "bench:run/test=workload"

# The workload runs far inside its cycle budget at four lanes, so the
# slower report fetch is caught by the estimate bound of the short runs
[[fault]]
patch = "tests/faults/r2_slow_report_fetch.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_no_request_after_reset.patch"
fails = "bench:run/test=rst_clk"

[[fault]]
patch = "tests/faults/s1_live_unit_step.patch"
fails = "bench:run/test=rst_pclk"
