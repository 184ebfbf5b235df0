# ============================================================================
# ecf_tile_func.sdc  Functional-mode constraints of the ECF tile
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The core period and the port budgets of the core clock interfaces follow
# the speed grade. Each is read from a variable of that name (Tcl, else the
# environment) where one is set, and is the 1.06 GHz grade's otherwise. The
# chip scales the budgets with the period: see the specification's section
# on port timing for the shares.
foreach {name value} {
  CLK_PERIOD_PS       943
  JET_BUDGET_PS       380
  PASS_IN_BUDGET_PS   425
  PASS_OUT_BUDGET_PS  470
  RESULT_BUDGET_PS    515
} {
  if {![info exists $name]} {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $CLK_PERIOD_PS [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off. scan_en also drives the test enable of every clock gate,
# so holding it low leaves the gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Constituent stream, north edge
set jet_inputs [get_ports {jet_in_valid jet_in_data[*]}]
set_input_delay  {*}$core -max $JET_BUDGET_PS $jet_inputs
set_input_delay  {*}$core -min 0   $jet_inputs
set_output_delay {*}$core -max $JET_BUDGET_PS [get_ports jet_in_ready]
set_output_delay {*}$core -min 0   [get_ports jet_in_ready]

# Pass-through bus, west in and east out
set_input_delay  {*}$core -max $PASS_IN_BUDGET_PS [get_ports {pass_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {pass_in[*]}]
set_output_delay {*}$core -max $PASS_OUT_BUDGET_PS [get_ports {pass_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {pass_out[*]}]

# Results, south edge
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core -max $RESULT_BUDGET_PS [get_ports result_ready]
set_input_delay  {*}$core -min 0   [get_ports result_ready]
set_output_delay {*}$core -max $RESULT_BUDGET_PS $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -max $JET_BUDGET_PS $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max $JET_BUDGET_PS [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# Core reset
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]

# rst_n is asserted at any time and enters a two-register synchronizer, so
# only its wire to the first register is bounded, to one core period, and it
# has no hold check.
set_max_delay $CLK_PERIOD_PS -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Register port clock interface
# ----------------------------------------------------------------------------

set registers [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay  {*}$registers -max 4000 $reg_inputs
set_input_delay  {*}$registers -min 0    $reg_inputs
set_output_delay {*}$registers -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$registers -min 0    [get_ports {reg_ack reg_rdata[*]}]

# reg_rst_n is asynchronous like rst_n and has its own synchronizer. Its
# bound is one register-port period, from the edge of the port budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The request and acknowledge levels and the core's reset state each pass a
# two-register synchronizer, and address, write data and read data are held
# while their level is up. Every path between the clocks is therefore bounded
# to one core period, so that data settle before their level is seen, and
# has no hold check.
set_max_delay $CLK_PERIOD_PS -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Same bound and reason from the core back to the register port.
set_max_delay $CLK_PERIOD_PS -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
