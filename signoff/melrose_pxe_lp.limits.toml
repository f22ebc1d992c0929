# ------------------------------------------------------------------
# melrose_pxe_lp.limits.toml    Limits of the low-power build
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 102000

# The block's share of the 2% budget in release 1.0, so that the SoC
# grid keeps the rest
[limits]
ir_drop_pct = 1.09

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x64     = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# SRS input, front end adjacent
[[timing.port]]
name      = "srs_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Path reports, positioning DSP two blocks away
[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff   = 8

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# 816 subcarriers, 128 bins, eight paths
[[goal]]
figure = "bench_estimate_cycles"
max    = 330000

# ------------------------------------------------------------------
# Die cost
# ------------------------------------------------------------------

# Outline at 54% starting utilization and 1.1:1: synthesized cells and
# macros over the core, with the four-row margin to the die edge
[[goal]]
figure = "die_area_um2"
max    = 20300

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Power on the workload at TT, macros as the power check takes them:
# about a third below the 64.83 mW of the same function in release 1.2
[[goal]]
figure = "power_mw"
max    = 42.5

# The standard cells' part of it, recorded beside the total
[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
