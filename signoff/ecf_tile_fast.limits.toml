# ============================================================================
# ecf_tile_fast.limits.toml  Specification limits of the 1.2 GHz grade
# ============================================================================

# The base revision at 1.2 GHz in the same slot. The chip scales its port
# budgets with the period, so they stand as shares of the core period: the
# shares that the 1.06 GHz grade's budgets give, rounded up.

kind  = "block"
kit   = "asap7"
# Ceiling on synthesized cells: twice the pileup revision's 37,037
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram7_64x28     = 0.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 380, 425, 470 and 515 ps of 943 ps
[[timing.port]]
name       = ["jet_in_*"]
modes      = ["func"]
input_pct  = [0.0, 40.3]
output_pct = [0.0, 40.3]

[[timing.port]]
name      = ["pass_in*"]
modes     = ["func"]
input_pct = [0.0, 45.1]

[[timing.port]]
name       = ["pass_out*"]
modes      = ["func"]
output_pct = [0.0, 49.9]

[[timing.port]]
name       = ["result_*"]
modes      = ["func"]
input_pct  = [0.0, 54.7]
output_pct = [0.0, 54.7]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.3]
output_pct = [0.0, 40.3]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Six lanes: one jet per ceil(560 / 6) cycles, and the five-lane bound of
# 220 cycles less the 18 cycles of the shorter slice.
[[goal]]
figure = "bench_jet_interval_cycles"
max    = 94

[[goal]]
figure = "bench_result_latency_cycles"
max    = 202

# The 1.06 GHz grade's outline: 156.978 x 99.36 um die.
[[goal]]
figure = "die_area_um2"
max    = 15598
