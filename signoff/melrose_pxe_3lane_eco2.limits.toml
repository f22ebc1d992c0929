# ------------------------------------------------------------------
# melrose_pxe_3lane_eco2.limits.toml    Limits of the metal-only ECO 2
# ------------------------------------------------------------------

# The three-lane derivative's limits, unchanged for its ECO

kind  = "block"
kit   = "asap7"
cells = 90000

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
modes          = ["shift"]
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

# Outline at 54% starting utilization and 1.1:1 for about 5,660 um2 of
# starting cells with three lanes, the guard and the spare cells. The
# bound holds up to about 5,800 um2.
[[goal]]
figure = "die_area_um2"
max    = 19700
