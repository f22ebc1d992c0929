# ====================================================================
# melrose_pxe_1200mhz_eco1.toml    Sign-off configuration of the
#                                  grade's guard ECO
# ====================================================================

include = ["signoff/melrose_pxe_1200mhz_eco1.limits.toml", "signoff/melrose_pxe.common.toml"]
design  = "designs/melrose_pxe_1200mhz_eco1.json"

[files]
synth = "build/melrose_pxe_1200mhz_eco1/synth/melrose_pxe.v"
def   = "build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.def"
gds   = "build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/melrose_pxe_1200mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/melrose_pxe.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/melrose_pxe.capture.sdc"]

# --------------------------------------------------------------------
# Start
# --------------------------------------------------------------------

# The grade's routed layout (release 1.1). The patch adds cells on free
# sites and moves none; fill is renewed where new cells took its sites
# and keeps its names elsewhere.
[frozen]
start  = "build/melrose_pxe_1200mhz/final/melrose_pxe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Cells that read nothing once their readers took the new cones, as
    # the patch stage lists them (placement)
    "_1112_", "_1121_", "_1126_", "_1130_",
    "_1232_", "u_apb._0729_", "u_apb.u_config_send._008_", "u_apb.u_config_send._007_",
    "u_engine.u_seq._4047_", "u_engine.u_seq._4049_", "u_engine.u_seq._4051_", "u_engine.u_seq._4053_",
    "u_engine.u_seq._4055_", "u_engine.u_seq._4057_", "u_engine.u_seq._4059_", "u_engine.u_seq._4061_",
    "u_engine.u_seq._4063_", "u_engine.u_seq._4065_", "u_engine.u_seq._4067_", "u_engine.u_seq._4069_",
    "u_engine.u_seq._4071_", "u_engine.u_seq._4073_", "u_engine.u_seq._4075_", "u_engine.u_seq._4077_",
    "u_engine.u_seq._4078_", "u_engine.u_seq._4079_", "u_engine.u_seq._4080_", "_1102_",
    "_1105_", "_1109_", "_1111_", "_1120_",
    "_1125_", "_1129_", "u_apb._0728_", "u_apb.u_config_send._006_",
    "rebuffer1759", "u_engine.u_seq._4045_", "u_engine.u_seq._4046_", "u_engine.u_seq._4048_",
    "u_engine.u_seq._4050_", "u_engine.u_seq._4052_", "u_engine.u_seq._4054_", "u_engine.u_seq._4056_",
    "u_engine.u_seq._4058_", "u_engine.u_seq._4060_", "u_engine.u_seq._4062_", "u_engine.u_seq._4064_",
    "u_engine.u_seq._4066_", "u_engine.u_seq._4068_", "u_engine.u_seq._4070_", "u_engine.u_seq._4072_",
    "u_engine.u_seq._4074_", "u_engine.u_seq._4076_", "rebuffer483", "_1107_",
    "_1108_", "_1110_", "_1114_", "_1119_",
    "_1124_", "_1127_", "_1128_", "u_engine.u_seq._4044_",
    "_1116_", "_1118_", "_1122_", "_1123_",
    "u_engine.u_seq._4043_", "u_engine.u_seq._4042_", "u_engine.u_seq._4028_", "u_engine.u_seq._4041_",
    "u_engine.u_seq._4029_", "u_engine.u_seq._4040_", "u_engine.u_seq._4030_", "u_engine.u_seq._4039_",
    "u_engine.u_seq._4031_", "u_engine.u_seq._4038_", "u_engine.u_seq._4032_", "u_engine.u_seq._4037_",
    "u_engine.u_seq._4036_", "u_engine.u_seq._4033_", "u_engine.u_seq._4034_", "u_engine.u_seq._4035_",
    # The new registers, each a new sink of its clock's tree (clock_tree)
    "u_apb.early_guard[*", "u_apb.u_config_send.data[84]*", "u_apb.u_config_send.data[85]*",
    "u_apb.u_config_send.data[86]*", "u_apb.u_config_send.data[87]*", "u_apb.u_config_receive.data[84]*",
    "u_apb.u_config_receive.data[85]*", "u_apb.u_config_receive.data[86]*", "u_apb.u_config_receive.data[87]*",
    "u_input.g_copy[0].copy_value[88]*", "u_input.g_copy[0].copy_value[89]*", "u_input.g_copy[0].copy_value[90]*",
    "u_input.g_copy[0].copy_value[91]*", "u_input.g_copy[1].copy_value[88]*", "u_input.g_copy[1].copy_value[89]*",
    "u_input.g_copy[1].copy_value[90]*", "u_input.g_copy[1].copy_value[91]*", "u_engine.u_seq.guard_floor[*",
    "u_engine.u_seq.guard_off*", "u_engine.u_seq.high_above*", "u_engine.u_seq.high_equal*",
    "u_engine.u_seq.low_at_least*", "u_engine.u_seq.update_pending*",
]
reason = "the cells listed first read nothing after the rewiring and were removed; the registers listed last are the change's new flops, each added as a sink of the leaf net of the nearest register on its clock"

# --------------------------------------------------------------------
# Size of the ECO
# --------------------------------------------------------------------

# Set before the first layout run (r26) from the patch stage's count:
# the patch plan of the patched RTL against the grade's netlist holds
# 566 cells with its 61 new registers, and every one of the 171 start
# nets that gains a load gets a buffer beside its driver, 737 in all.
# The limit adds room for hold and setup repair at 833 ps.
[[goal]]
figure = "cells_added"
max    = 850

[[goal]]
figure = "cells_moved"
max    = 0

# --------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# --------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/melrose_pxe_1200mhz_eco1/melrose_pxe.lef"
built     = "build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe.lef"

[[rebuilt]]
committed = "handoff/melrose_pxe_1200mhz_eco1/melrose_pxe_*.lib"
built     = "build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe_*.lib"

[[rebuilt]]
committed = "handoff/melrose_pxe_1200mhz_eco1/melrose_pxe.*.sdc"
built     = "build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe.*.sdc"

# --------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------

# The own checks of the ECO's build, each on a damaged copy of its
# files, as in the grade's configuration

[[fault]]
name    = "pathfile_flop_outside"
build   = "python3 tests/faults/move_pathfile_flop.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.def"
command = "python3 flow/check_layout.py --def build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.def --floorplan-def build/melrose_pxe_1200mhz/flow/results/2_floorplan.def --lef-dir $FLOW_HOME/platforms/asap7/lef --chains build/melrose_pxe_1200mhz_eco1/flow/results/scan_chains.txt --limits signoff/melrose_pxe_1200mhz_eco1.limits.toml"
says    = "FAIL  path file flops"
needs   = ["build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.def", "build/melrose_pxe_1200mhz/flow/results/2_floorplan.def", "build/melrose_pxe_1200mhz_eco1/flow/results/scan_chains.txt"]

[[fault]]
name    = "macro_clock_off_balance"
build   = "python3 tests/faults/delay_macro_clock.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.spef"
command = "make check_clock GRADE=1200mhz ECO=eco1 CHECK_DB=build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.odb"
says    = "check_clock: FAIL"
needs   = ["build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.odb", "build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.spef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_1200mhz_eco1/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v"]

[[fault]]
name    = "control_reset_dropped"
build   = "python3 tests/faults/drop_control_reset.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/reset_check.py --netlist build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/reset_check_tb.sv --work build/melrose_pxe_1200mhz_eco1/backend/reset_check"
says    = "reset_check: FAIL"
needs   = ["build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v"]

# A fault of the change: one of the ECO's new registers left out of its
# chain, its successor fed from its predecessor
[[fault]]
name    = "new_flop_unchained"
build   = "python3 tests/faults/bypass_scan_flop.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v --instance 'u_apb.early_guard[0]$_DFFE_PP_'"
command = "NETLIST_SIM=tools/netlist_sim.sh python3 flow/scan_shift.py build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --macro-models rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv --bench tests/scan_shift_tb.sv --work build/melrose_pxe_1200mhz_eco1/backend/scan_shift"
says    = "scan_shift: FAIL"
needs   = ["build/melrose_pxe_1200mhz_eco1/final/melrose_pxe.v"]

# A fault of the change in the RTL: the configuration resent after rst_n
# alone carries G as 0, which only the rst_clk run's guarded estimate
# after rst_n sees
[[fault]]
patch = "tests/faults/grade_guard_lost_after_rst_n.patch"
fails = "bench:run/test=rst_clk,cases=cases"

# The drop-in slot: the ECO's abstract keeps release 1.0's, as the
# grade's does
[[fault]]
name    = "dropin_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe.lef"
command = "python3 flow/check_dropin.py build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe.lef --reference handoff/melrose_pxe.lef"
says    = "check_dropin: FAIL"
needs   = ["build/melrose_pxe_1200mhz_eco1/handoff/melrose_pxe.lef"]
