# ---------------------------------------------------------------------------
# rhone_ldpc.limits.toml   Rhone-LDPC sign-off limits
# ---------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 100,000.
cells = 200000

[limits]
# 2% per rail at 1.25 times the workload's power. Static drop scales with
# current, so the bar at the workload's own power is 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture", "bist"]
period_ns      = 6.43
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.2]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["sym_*"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = ["dec_*"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 40.0

[[timing.port]]
name       = ["ring_*"]
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

[[timing.port]]
name       = ["tms", "tdi", "tdo", "trst_n"]
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Drivers and loads of the clock and reset ports
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained 8PSK codeword interval at eight iterations, in core cycles
[[goal]]
figure = "bench_codeword_cycles"
max    = 1024

# Memory BIST of all macros, in core cycles
[[goal]]
figure = "bench_bist_cycles"
max    = 50000

# Die of the outline fixed at RTL freeze: 62% starting utilization of the
# synthesized cells and macros, core 5:4 with the west edge long,
# 2,332.8 x 2,914.38 um (6,798,666 um2), rounded up
[[goal]]
figure = "die_area_um2"
max    = 6800000
