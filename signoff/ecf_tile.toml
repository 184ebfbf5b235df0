# ============================================================================
# ecf_tile.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/ecf_tile.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Six-lane goals
# ----------------------------------------------------------------------------

# The locked goals are the specification's five-lane figures. At six lanes
# the interval is one slice (94 cycles) and the latency bound drops by the 18
# cycles that the shorter slice saves.
[[goal]]
figure = "bench_jet_interval_cycles"
max    = 94

[[goal]]
figure = "bench_result_latency_cycles"
max    = 202

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "pin_on_wrong_edge"
build   = "make damage-pin_edge DAMAGE_DEF=build/flow/5_global.def"
command = "make check-floorplan"
says    = "elsewhere: pass_in[0]"
needs   = ["build/flow/5_global.def", "build/flow/1_synth.v"]

[[fault]]
name    = "table_turned"
build   = "make damage-table_turn DAMAGE_DEF=build/flow/5_global.def"
command = "make check-floorplan"
says    = "0.1 R0 stands where 0.1 MX belongs"
needs   = ["build/flow/5_global.def", "build/flow/1_synth.v"]

[[fault]]
name    = "flop_without_scan"
build   = "make damage-plain_flop DAMAGE_DEF=build/flow/5_global.def"
command = "make check-floorplan"
says    = "FAIL  scan flops"
needs   = ["build/flow/5_global.def", "build/flow/1_synth.v"]

[[fault]]
name    = "slvt_over_limit"
build   = "make damage-slvt_cells DAMAGE_DEF=build/flow/5_global.def"
command = "make check-slvt"
says    = "FAIL  SLVT share"
needs   = ["build/flow/5_global.def"]
