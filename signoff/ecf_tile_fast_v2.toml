# ============================================================================
# ecf_tile_fast_v2.toml  Sign-off of the grade's power release
# ============================================================================

# Release 2.0's base netlist laid out whole with clk at 0.833 ns in the
# base revision's outline and pins. The constraints are the base revision's
# files, read with the 1.2 GHz grade's period and port budgets (the
# specification's section 12). Sign-off's lock group ties a limits file to a
# name without a suffix only, so the grade's limits hold here through this
# include.
include = "signoff/ecf_tile_fast.limits.toml"
name    = "ecf_tile_fast-v2"
design  = "eco/fast_v2/design.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' views carry a placeholder internal power of 1.345 pJ a clock
# edge. Sign-off reads run-time copies without their power groups
# (flow/macro_views.py), so each macro draws the specification's figure from
# the limits' macro_mw. The copies stay typical-only views.
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lib   = { slow = "build/views/fakeram7_64x28.lib", typical = "build/views/fakeram7_64x28.lib", fast = "build/views/fakeram7_64x28.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib   = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The specification's limits bound the die's area. Its width and height are
# held as well, since both revisions share the one slot.
[[goal]]
figure = "die_width_um"
min    = 156.978
max    = 156.978

[[goal]]
figure = "die_height_um"
min    = 99.36
max    = 99.36

# ----------------------------------------------------------------------------
# Lane clock-gate check
# ----------------------------------------------------------------------------

# The workload and random runs again, with a checker bound to every pair
# table that holds each lane's clock gate and table reads to the rule of the
# specification's section 6.1. The bench may not reach inside the design, so
# the bound checker runs here, where it counts for coverage and mutants but
# not at a release.
[[extra_bench]]
top       = "ecf_tile_tb"
files     = ["build/v2/source/tb/ecf_ref_pkg.sv", "build/v2/source/tb/ecf_gate_check_pkg.sv", "build/v2/source/tb/ecf_lane_gate_check.sv", "build/v2/source/tb/ecf_tile_tb.sv"]
plusargs  = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after the scan swap, so the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where a chain passes from the reg_clk registers to the clk registers"


# ----------------------------------------------------------------------------
# Reserved inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["jet_in_data[29]", "jet_in_data[30]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits: header bits 30:29 and constituent bits 30:29 are ignored by the stream format, and no register is wider than 14 bits"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "each reset pin enters its own domain's two-register reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.core_reset_state", "u_reg_port.u_core_reset_sync.stage2_q"]
reason = "the four-phase levels of the register port and the core reset state and its echo, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "held from the request until its acknowledge; the core uses them only once the synchronized request level is up"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data_q"]
reason = "held by the core while its acknowledge level is up; the register side loads reg_rdata only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/v2/flow/1_synth.v"
def   = "build/fast_v2/flow/11_eco.def"
gds   = "build/fast_v2/flow/ecf_tile.gds"

# The layout is placed and routed whole inside the base revision's
# outline and pins, and is held to the base layout's ports, pins and outline.
[frozen]
start  = "build/flow/11_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is placed and routed again inside the base revision's outline and pins"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The grade's period and port budgets, in ps, as the flow gives them to the
# same constraints (Makefile, GRADE_VARIABLES)
[[mode]]
name = "func"
sdc  = ["constraints/ecf_tile_func.sdc"]
vars = { CLK_PERIOD_PS = "833", JET_BUDGET_PS = "335.7", PASS_IN_BUDGET_PS = "375.7", PASS_OUT_BUDGET_PS = "415.7", RESULT_BUDGET_PS = "455.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/ecf_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's M9 straps cross the block's M8 supply pins every 20 um for each
# net, the first 10 um from the core's west edge (eight points on each of the
# five M8 straps of a net). The block is fed there and nowhere else.
[power]
workload = "test=workload"
sources.VDD = [
  ["M8", 11.08, 6.68], ["M8", 31.08, 6.68], ["M8", 51.08, 6.68], ["M8", 71.08, 6.68], ["M8", 91.08, 6.68], ["M8", 111.08, 6.68], ["M8", 131.08, 6.68], ["M8", 151.08, 6.68],
  ["M8", 11.08, 28.28], ["M8", 31.08, 28.28], ["M8", 51.08, 28.28], ["M8", 71.08, 28.28], ["M8", 91.08, 28.28], ["M8", 111.08, 28.28], ["M8", 131.08, 28.28], ["M8", 151.08, 28.28],
  ["M8", 11.08, 49.88], ["M8", 31.08, 49.88], ["M8", 51.08, 49.88], ["M8", 71.08, 49.88], ["M8", 91.08, 49.88], ["M8", 111.08, 49.88], ["M8", 131.08, 49.88], ["M8", 151.08, 49.88],
  ["M8", 11.08, 71.48], ["M8", 31.08, 71.48], ["M8", 51.08, 71.48], ["M8", 71.08, 71.48], ["M8", 91.08, 71.48], ["M8", 111.08, 71.48], ["M8", 131.08, 71.48], ["M8", 151.08, 71.48],
  ["M8", 11.08, 93.08], ["M8", 31.08, 93.08], ["M8", 51.08, 93.08], ["M8", 71.08, 93.08], ["M8", 91.08, 93.08], ["M8", 111.08, 93.08], ["M8", 131.08, 93.08], ["M8", 151.08, 93.08]
]
sources.VSS = [
  ["M8", 11.08, 5.08], ["M8", 31.08, 5.08], ["M8", 51.08, 5.08], ["M8", 71.08, 5.08], ["M8", 91.08, 5.08], ["M8", 111.08, 5.08], ["M8", 131.08, 5.08], ["M8", 151.08, 5.08],
  ["M8", 11.08, 26.68], ["M8", 31.08, 26.68], ["M8", 51.08, 26.68], ["M8", 71.08, 26.68], ["M8", 91.08, 26.68], ["M8", 111.08, 26.68], ["M8", 131.08, 26.68], ["M8", 151.08, 26.68],
  ["M8", 11.08, 48.28], ["M8", 31.08, 48.28], ["M8", 51.08, 48.28], ["M8", 71.08, 48.28], ["M8", 91.08, 48.28], ["M8", 111.08, 48.28], ["M8", 131.08, 48.28], ["M8", 151.08, 48.28],
  ["M8", 11.08, 69.88], ["M8", 31.08, 69.88], ["M8", 51.08, 69.88], ["M8", 71.08, 69.88], ["M8", 91.08, 69.88], ["M8", 111.08, 69.88], ["M8", 131.08, 69.88], ["M8", 151.08, 69.88],
  ["M8", 11.08, 91.48], ["M8", 31.08, 91.48], ["M8", 51.08, 91.48], ["M8", 71.08, 91.48], ["M8", 91.08, 91.48], ["M8", 111.08, 91.48], ["M8", 131.08, 91.48], ["M8", 151.08, 91.48]
]
