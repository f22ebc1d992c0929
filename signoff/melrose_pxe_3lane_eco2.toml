# ====================================================================
# melrose_pxe_3lane_eco2.toml    Sign-off configuration of ECO 2
# ====================================================================

include = ["signoff/melrose_pxe_3lane_eco2.limits.toml", "signoff/melrose_pxe.common.toml"]
design  = "designs/melrose_pxe_3lane_eco2.json"

[files]
synth = "build/melrose_pxe_3lane_eco2/synth/melrose_pxe.v"
def   = "build/melrose_pxe_3lane_eco2/final/melrose_pxe.def"
gds   = "build/melrose_pxe_3lane_eco2/final/melrose_pxe.gds"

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
# Frozen start
# --------------------------------------------------------------------

# The derivative's routed layout. ECO 2 changes metal alone: the base
# layers (every instance with its master and place, spares and fill
# included), the clock tree, ports, pins, pin order and outline stay, and
# of the routing layers only V1, M2, V2, M3, V3 and M4 may change.
[frozen]
start  = "build/melrose_pxe_3lane/final/melrose_pxe.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7"]
except = [
    # Nets whose V1 vias the fix added or took away (layer/M1)
    "_0806_", "_0813_", "_0818_", "_0819_", "_0830_", "_0836_", "net121", "net132", "net143", "net154",
    "spare_apb_0_low0", "spare_apb_1_low0", "eco2_*",
]
reason = "the fix may change V1, and a V1 via carries an M1 landing pad; the spares' outputs are open, so every spare taken needs new V1 vias. Each added or removed via's M1 pad lies inside the cell pin it lands on, so the M1 mask is unchanged, which flow/check_masks.py checks on the final layout"

# --------------------------------------------------------------------
# Size of the ECO
# --------------------------------------------------------------------

# Set from the stage's dry run of the change list before its routed run
# (make DERIVATIVE=3lane ECO=eco2 eco_metal_plan): seven spares and two
# freed cells, and 19 nets to route or cut, which are the change list's
# 17 nets, the two tie nets whose spares were taken (one of which also
# takes the freed cells' inputs) and the two nets that lose a freed
# cell's input, already among the list's
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 19

# --------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# --------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/melrose_pxe_3lane_eco2/melrose_pxe.lef"
built     = "build/melrose_pxe_3lane_eco2/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_3lane_eco2/melrose_pxe_*.lib"
built     = "build/melrose_pxe_3lane_eco2/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe_3lane_eco2/melrose_pxe.*.sdc"
built     = "build/melrose_pxe_3lane_eco2/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# The own checks of the ECO's build, each on a damaged copy of its
# files, as in the derivative's configuration

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane_eco2.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml --eco-list build/melrose_pxe_3lane_eco2/backend/metal_list.toml"
says    = "FAIL  path file flops"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt", "build/melrose_pxe_3lane_eco2/backend/metal_list.toml"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.spef"
command = "make check_clock DERIVATIVE=3lane ECO=eco2 CHECK_DB=build/melrose_pxe_3lane_eco2/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.odb", "build/melrose_pxe_3lane_eco2/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_3lane_eco2/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_3lane_eco2/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_3lane_eco2/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.v"]

# Spare flops must stay off the clock tree and out of the chains
[[fault]]
name    = "spare_flop_clocked"
build   = "python3 tests/faults/untie_spare.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane_eco2.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml --eco-list build/melrose_pxe_3lane_eco2/backend/metal_list.toml"
says    = "FAIL  spare cells"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt", "build/melrose_pxe_3lane_eco2/backend/metal_list.toml"]

[[fault]]
name    = "spare_flop_chained"
build   = "python3 tests/faults/untie_spare.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane_eco2.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml --eco-list build/melrose_pxe_3lane_eco2/backend/metal_list.toml"
says    = "FAIL  scan chains"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt", "build/melrose_pxe_3lane_eco2/backend/metal_list.toml"]

# The placement check with the stage's list: a used spare put back on
# its tie net, and an unused spare taken off its own
[[fault]]
name    = "used_spare_left_tied"
build   = "python3 tests/faults/eco_list_spare.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --list build/melrose_pxe_3lane_eco2/backend/metal_list.toml --mode left-tied"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane_eco2.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml --eco-list build/melrose_pxe_3lane_eco2/backend/metal_list.toml"
says    = "FAIL  spare cells"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt", "build/melrose_pxe_3lane_eco2/backend/metal_list.toml"]

[[fault]]
name    = "unused_spare_untied"
build   = "python3 tests/faults/eco_list_spare.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --list build/melrose_pxe_3lane_eco2/backend/metal_list.toml --mode untied"
command = "python3 flow/check_layout.py --def build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --floorplan-def build/melrose_pxe_3lane/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_3lane/flow/results/scan_chains.txt --limits signoff/melrose_pxe_3lane_eco2.limits.toml --planned-cells 45000 --spares flow/spares_3lane.toml --eco-list build/melrose_pxe_3lane_eco2/backend/metal_list.toml"
says    = "FAIL  spare cells"
needs   = ["build/melrose_pxe_3lane_eco2/final/melrose_pxe.def", "build/melrose_pxe_3lane/flow/results/2_floorplan.def", "build/melrose_pxe_3lane/flow/results/scan_chains.txt", "build/melrose_pxe_3lane_eco2/backend/metal_list.toml"]

# The mask check: a V1 via of the fix moved off the pin it lands on
[[fault]]
name    = "eco_via_off_pin"
build   = "python3 tests/faults/shift_eco_via.py build/melrose_pxe_3lane_eco2/final/melrose_pxe.def"
command = "python3 flow/check_masks.py --start build/melrose_pxe_3lane/final/melrose_pxe.def --final build/melrose_pxe_3lane_eco2/final/melrose_pxe.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef --layers M1,V4,M5,V5,M6,V6,M7"
says    = "check_masks: FAIL"
needs   = ["build/melrose_pxe_3lane/final/melrose_pxe.def", "build/melrose_pxe_3lane_eco2/final/melrose_pxe.def"]

# The change in the RTL: the derivative's error rule and its ID each
# fail the ECO's bench
[[fault]]
patch = "tests/faults/eco2_derivative_error.patch"
fails = "bench:run/test=apb,cases=cases"

[[fault]]
patch = "tests/faults/eco2_release14_id.patch"
fails = "bench:run/test=apb,cases=cases"

# The drop-in slot: the ECO's abstract keeps the derivative's
[[fault]]
name    = "dropin_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/melrose_pxe_3lane_eco2/handoff/melrose_pxe.lef"
command = "python3 flow/check_dropin.py build/melrose_pxe_3lane_eco2/handoff/melrose_pxe.lef --reference handoff/melrose_pxe_3lane/melrose_pxe.lef"
says    = "check_dropin: FAIL"
needs   = ["build/melrose_pxe_3lane_eco2/handoff/melrose_pxe.lef"]
