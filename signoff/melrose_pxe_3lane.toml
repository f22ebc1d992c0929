# ====================================================================
# melrose_pxe_3lane.toml    Sign-off configuration of the derivative
# ====================================================================

include = ["signoff/melrose_pxe_3lane.limits.toml", "signoff/melrose_pxe.common.toml"]
design  = "designs/melrose_pxe_3lane.json"

[files]
synth = "build/melrose_pxe_3lane/synth/melrose_pxe.v"
def   = "build/melrose_pxe_3lane/final/melrose_pxe.def"
gds   = "build/melrose_pxe_3lane/final/melrose_pxe.gds"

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
committed = "handoff/melrose_pxe_3lane/melrose_pxe.lef"
built     = "build/melrose_pxe_3lane/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_3lane/melrose_pxe_*.lib"
built     = "build/melrose_pxe_3lane/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe_3lane/melrose_pxe.*.sdc"
built     = "build/melrose_pxe_3lane/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# The own checks of the derivative's build, each on a damaged copy of
# its files, as in release 1.0's configuration

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/melrose_pxe_3lane/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml"
says    = "FAIL  path file flops"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe_3lane/final/melrose_pxe.spef"
command = "make check_clock DERIVATIVE=3lane CHECK_DB=build/melrose_pxe_3lane/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.odb", "build/melrose_pxe_3lane/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe_3lane/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_3lane/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_3lane/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe_3lane/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_3lane/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_3lane/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.v"]

# Spare flops must stay off the clock tree and out of the chains
[[fault]]
name    = "spare_flop_clocked"
build   = "python3 tests/faults/untie_spare.py build/melrose_pxe_3lane/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml"
says    = "FAIL  spare cells"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt"]

[[fault]]
name    = "spare_flop_chained"
build   = "python3 tests/faults/untie_spare.py build/melrose_pxe_3lane/final/melrose_pxe.def --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml"
says    = "FAIL  scan chains"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt"]

# The derivative must read its own ID (review item D5)
[[fault]]
patch = "tests/faults/d5_release12_id.patch"
fails = "bench:run/test=apb,cases=cases"
