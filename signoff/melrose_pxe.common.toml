# ====================================================================
# melrose_pxe.common.toml    Sign-off settings of every grade
# ====================================================================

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
