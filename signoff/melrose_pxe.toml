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

[[mode]]
name = "capture"
sdc  = ["constraints/melrose_pxe.capture.sdc"]

# --------------------------------------------------------------------
# Capture clocks, from the tester
# --------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------------
# Port budgets the specification leaves to the block
# --------------------------------------------------------------------

# Scan ports are idle in functional mode; they get the reports' budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Tester timing in shift mode: 4.5 ns of the 10 ns period outside each
# way, which leaves 1 ns for the APB read path from address to data
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Tester timing in capture mode, as in shift; the reset pins are timed
# inputs here, since test_mode bypasses their synchronizers
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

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
# Crossings
# --------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.*"]
modes  = ["func"]
reason = "asynchronous reset input, released through the two-flop synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst_pclk.*"]
modes  = ["func"]
reason = "asynchronous reset input, released through the two-flop synchronizer of the pclk domain"

# The synchronizer output asserts at once through its flops' clear, so the
# ports close while in reset; every other flop takes it as a synchronous
# reset, and its release is in step with the clock
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion of the synchronizer output into synchronous resets; release comes from the synchronizer, tested by the bench's reset runs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_config_send.req", "u_apb.u_config_receive.ack", "u_apb.u_status_send.req", "u_apb.u_status_receive.ack"]
reason = "four-phase handshake requests and acknowledges, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_clk.stage_second"]
to     = ["u_apb.u_clk_reset_sync.*"]
reason = "the clk side's reset state, synchronized into pclk so that the configuration sender holds its requests"

# In capture the tester drives rst_n as an input of clk, and its assertion
# reaches the pclk side through the clear of the clk synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_apb.u_clk_reset_sync.*"]
modes  = ["capture"]
reason = "the clk side's reset state, cleared at once by rst_n through the clk synchronizer and synchronized into pclk in two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_config_send.data", "u_apb.u_status_send.data"]
reason = "handshake data held stable by the sender while its request is high, captured once the synchronized request is high"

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
