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

# The own checks of the low-power build, each on a damaged copy of its
# signed-off files, run on relative paths as release 1.0's are, since a
# copy's make would see new stamp values and rebuild the layout. The make
# targets are given CHECK_DB as a relative path, whose prerequisite then
# has no rule.

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/melrose_pxe_lp/flow/results/4_place.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_lp/flow/results/4_place.def --floorplan-def build/melrose_pxe_lp/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_lp/flow/results/scan_chains.txt --limits signoff/melrose_pxe_lp.limits.toml"
says    = "FAIL  path file flops"
needs   = ["build/melrose_pxe_lp/flow/results/4_place.def", "build/melrose_pxe_lp/flow/results/2_floorplan.def", "build/melrose_pxe_lp/flow/results/scan_chains.txt"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe_lp/final/melrose_pxe.spef"
command = "make check_clock POWER=lp CHECK_DB=build/melrose_pxe_lp/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe_lp/final/melrose_pxe.odb", "build/melrose_pxe_lp/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe_lp/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_lp/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_lp/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_lp/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe_lp/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_lp/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_lp/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_lp/final/melrose_pxe.v"]

# The clock-gate check: a macro clock pin hung straight on the tree, and
# a macro gate whose enable is tied high

[[fault]]
name    = "macro_pin_on_tree"
build   = "make clock_gate_fault POWER=lp CLOCK_GATE_FAULT=tree CHECK_DB=build/melrose_pxe_lp/final/melrose_pxe.odb"
command = "make check_clock_gates POWER=lp CHECK_DB=build/melrose_pxe_lp/final/melrose_pxe.odb"
says    = "check_clock_gates: fail"
needs   = ["build/melrose_pxe_lp/final/melrose_pxe.odb"]

[[fault]]
name    = "macro_gate_tied_on"
build   = "make clock_gate_fault POWER=lp CLOCK_GATE_FAULT=tied CHECK_DB=build/melrose_pxe_lp/final/melrose_pxe.odb"
command = "make check_clock_gates POWER=lp CHECK_DB=build/melrose_pxe_lp/final/melrose_pxe.odb"
says    = "check_clock_gates: fail"
needs   = ["build/melrose_pxe_lp/final/melrose_pxe.odb"]

# A macro gate that opens one cycle late loses every access of its macro
# (review item L5)
[[fault]]
patch = "tests/faults/lp_late_gate.patch"
fails = "bench:run/test=workload,cases=cases"

# A gate in front of registers that reset, with the reset left out of its
# enable (review item L3). The bench passes with this fault: the report
# unit's out_valid and skid_count reset on the free clock, so from the
# first edge of any reset of two cycles or more, read is high while words
# are stored and the pointer gate opens with rst still high, and the
# pointers reset. What the fault leaves is an enable that is unknown from
# power-up, which the four-state reset check of the netlist sees: the
# patched copy is synthesized as it stands, and the reset check run on
# that netlist finds rpt_valid unknown after each reset.
[[fault]]
name    = "gate_without_reset"
patch   = "tests/faults/lp_gate_no_reset.patch"
build   = "make synth POWER=lp KEEP_SRC=1"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_lp/synth/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_lp/backend/reset_check_synth"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_lp/synth/melrose_pxe.v", "build/melrose_pxe_lp/src/applied"]
