# ============================================================================
# Makefile  Build of the ECF tile from RTL to GDS
# ============================================================================

include tools/tools.mk
include tools/messages.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The pileup revision is built from a copy of the frozen RTL and testbench
# with the patches of eco/pileup applied, in a flow folder of its own, inside
# the same outline and pins. The release 1.2 change (eco/eco1) is made in
# metal only on the routed base revision (eco1) and 1.2 GHz grade
# (fast-eco1), from the same copy of the RTL with its patch.
REVISION ?= base
PILEUP   := build/pileup
ECO1     := build/eco1
ECO2        := build/eco2
PILEUP_ECO2 := build/pileup_eco2
V2          := build/v2
PILEUP_V2   := build/pileup_v2

ifeq ($(REVISION),pileup)
RTL_DIR           := $(PILEUP)/source/rtl
FLOW              := $(PILEUP)/flow
PICTURE_STEM      := runs/ecf_tile_pileup
SIGNOFF_CONFIG    := signoff/ecf_tile_pileup.toml
CHECK_UTILIZATION := 54
# Hold cells of the shift ECO go in at the sinks of the input ports' wires
# (flow/eco.tcl). The base revision and the grade were laid out before this
# rule and keep their layouts, whose base layers are fixed.
export ECO_KEEP_PORT_LOADS := 1
else ifeq ($(REVISION),base)
RTL_DIR           := rtl
FLOW              := build/flow
PICTURE_STEM      := runs/ecf_tile
SIGNOFF_CONFIG    := signoff/ecf_tile.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),fast)
RTL_DIR           := rtl
FLOW              := build/fast/flow
PICTURE_STEM      := runs/ecf_tile_fast
SIGNOFF_CONFIG    := signoff/ecf_tile_fast.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),eco1)
RTL_DIR           := $(ECO1)/source/rtl
FLOW              := $(ECO1)/flow
START_REVISION    := base
PICTURE_STEM      := runs/ecf_tile_eco1
SIGNOFF_CONFIG    := signoff/ecf_tile_eco1.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),fast-eco1)
RTL_DIR           := $(ECO1)/source/rtl
FLOW              := build/fast_eco1/flow
START_REVISION    := fast
PICTURE_STEM      := runs/ecf_tile_fast_eco1
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_eco1.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),fast-pileup)
RTL_DIR           := $(PILEUP)/source/rtl
FLOW              := build/fast_pileup/flow
PICTURE_STEM      := runs/ecf_tile_fast_pileup
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_pileup.toml
CHECK_UTILIZATION := 54
export ECO_KEEP_PORT_LOADS := 1
# Routed stages are extracted as sign-off extracts them (flow/extract.tcl,
# runs/r20_pileup_grade.rst)
export EXTRACTOR = $(EXTRACT)
else ifeq ($(REVISION),eco2)
RTL_DIR           := $(ECO2)/source/rtl
FLOW              := $(ECO2)/flow
START_REVISION    := eco1
PICTURE_STEM      := runs/ecf_tile_eco2
SIGNOFF_CONFIG    := signoff/ecf_tile_eco2.toml
CHECK_UTILIZATION := 50
ECO_PATCH         := eco/eco2/patch.tcl
else ifeq ($(REVISION),fast-eco2)
RTL_DIR           := $(ECO2)/source/rtl
FLOW              := build/fast_eco2/flow
START_REVISION    := fast-eco1
PICTURE_STEM      := runs/ecf_tile_fast_eco2
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_eco2.toml
CHECK_UTILIZATION := 50
ECO_PATCH         := eco/eco2/patch.tcl
else ifeq ($(REVISION),pileup-eco2)
RTL_DIR           := $(PILEUP_ECO2)/source/rtl
FLOW              := $(PILEUP_ECO2)/flow
START_REVISION    := pileup
PICTURE_STEM      := runs/ecf_tile_pileup_eco2
SIGNOFF_CONFIG    := signoff/ecf_tile_pileup_eco2.toml
CHECK_UTILIZATION := 54
ECO_PATCH         := eco/pileup/eco2_patch.tcl
else ifeq ($(REVISION),fast-pileup-eco2)
RTL_DIR           := $(PILEUP_ECO2)/source/rtl
FLOW              := build/fast_pileup_eco2/flow
START_REVISION    := fast-pileup
PICTURE_STEM      := runs/ecf_tile_fast_pileup_eco2
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_pileup_eco2.toml
CHECK_UTILIZATION := 54
ECO_PATCH         := eco/pileup/eco2_patch.tcl
export EXTRACTOR = $(EXTRACT)
else ifeq ($(REVISION),v2)
RTL_DIR           := $(V2)/source/rtl
FLOW              := $(V2)/flow
PICTURE_STEM      := runs/ecf_tile_v2
SIGNOFF_CONFIG    := signoff/ecf_tile_v2.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),fast-v2)
RTL_DIR           := $(V2)/source/rtl
FLOW              := build/fast_v2/flow
PICTURE_STEM      := runs/ecf_tile_fast_v2
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_v2.toml
CHECK_UTILIZATION := 50
else ifeq ($(REVISION),pileup-v2)
RTL_DIR           := $(PILEUP_V2)/source/rtl
FLOW              := $(PILEUP_V2)/flow
PICTURE_STEM      := runs/ecf_tile_pileup_v2
SIGNOFF_CONFIG    := signoff/ecf_tile_pileup_v2.toml
CHECK_UTILIZATION := 54
else ifeq ($(REVISION),fast-pileup-v2)
RTL_DIR           := $(PILEUP_V2)/source/rtl
FLOW              := build/fast_pileup_v2/flow
PICTURE_STEM      := runs/ecf_tile_fast_pileup_v2
SIGNOFF_CONFIG    := signoff/ecf_tile_fast_pileup_v2.toml
CHECK_UTILIZATION := 54
else
$(error REVISION is base, pileup, fast, eco1, fast-eco1, fast-pileup, eco2, fast-eco2, pileup-eco2, fast-pileup-eco2, v2, fast-v2, pileup-v2 or fast-pileup-v2, not $(REVISION))
endif

# Release 2.0's four layouts are laid out whole from their power-gated
# netlists. Every routed stage is extracted as sign-off extracts it, the
# shift ECO keeps the input ports' loads, one leaf of the ungated clock
# beside the register bank clocks the spare flops there, cells on paths
# with slack to spare are downsized on the routed layout and take a slower
# flavour (LVT to RVT, or SLVT to LVT in a grade), and the ECO repairs hold
# misses at SS as well as at FF.
V2_REVISION := $(filter v2 fast-v2 pileup-v2 fast-pileup-v2,$(REVISION))
ifneq ($(V2_REVISION),)
export ECO_KEEP_PORT_LOADS := 1
export EXTRACTOR = $(EXTRACT)
export SPARE_CLOCK_UNIT := u_regs
export ROUTE_END_ITER   := 20
export CLOCK_MACRO_LEAD := 65
export ECO_HOLD_SLOW    := 1
endif

ifeq ($(filter pileup fast-pileup $(V2_REVISION),$(REVISION)),)
unexport ECO_KEEP_PORT_LOADS
endif
ifeq ($(filter fast-pileup fast-pileup-eco2 $(V2_REVISION),$(REVISION)),)
unexport EXTRACTOR
endif
ifeq ($(V2_REVISION),)
unexport SPARE_CLOCK_UNIT ROUTE_END_ITER CLOCK_MACRO_LEAD SIZE_VT_SWAP ECO_HOLD_SLOW
endif

# The grade's settings serve its layouts
GRADE := $(filter fast fast-eco1 fast-pileup fast-eco2 fast-pileup-eco2 fast-v2 fast-pileup-v2,$(REVISION))
METAL_ECO := $(filter eco1 fast-eco1,$(REVISION))

# Release 1.4's change keeps every existing wire and routes only the new
# branches, within M2 to M4 (flow/metal_change.sh)
METAL_CHANGE := $(filter eco2 fast-eco2 pileup-eco2 fast-pileup-eco2,$(REVISION))

# The 1.2 GHz grade of the base revision: the core period and the port
# budgets that the constraints read (the specification's section 12). Each
# budget is its share of the period, rounded up to 0.1 ps. The other
# revisions take the constraints' own values, those of the 1.06 GHz grade.
GRADE_VARIABLES := CLK_PERIOD_PS JET_BUDGET_PS PASS_IN_BUDGET_PS PASS_OUT_BUDGET_PS RESULT_BUDGET_PS
ifneq ($(GRADE),)
export CLK_PERIOD_PS      := 833
export JET_BUDGET_PS      := 335.7
export PASS_IN_BUDGET_PS  := 375.7
export PASS_OUT_BUDGET_PS := 415.7
export RESULT_BUDGET_PS   := 455.7
GRADE_SETTINGS := $(foreach variable,$(GRADE_VARIABLES),$(variable)=$($(variable)))

# The grade lays out the 1.06 GHz grade's netlist, synthesized by the base
# revision's rule at 0.943 ns (runs/r15 gives the reason), and its metal
# change takes the changed netlist of the same rule.
# The pileup grade lays out the pileup revision's netlist.
ifeq ($(REVISION),fast)
GIVEN_NETLIST ?= build/flow/1_synth.v
else ifeq ($(REVISION),fast-pileup)
GIVEN_NETLIST ?= $(PILEUP)/flow/1_synth.v
else ifeq ($(REVISION),fast-eco2)
GIVEN_NETLIST ?= $(ECO2)/flow/1_synth.v
else ifeq ($(REVISION),fast-pileup-eco2)
GIVEN_NETLIST ?= $(PILEUP_ECO2)/flow/1_synth.v
else ifeq ($(REVISION),fast-v2)
GIVEN_NETLIST ?= $(V2)/flow/1_synth.v
else ifeq ($(REVISION),fast-pileup-v2)
GIVEN_NETLIST ?= $(PILEUP_V2)/flow/1_synth.v
else
GIVEN_NETLIST ?= $(ECO1)/flow/1_synth.v
endif
else
unexport $(GRADE_VARIABLES) CLOCK_LATE_GROUPS CLOCK_REG_LEAD ECO_HOLD_MARGIN
endif

REPORTS := $(FLOW)/reports
LOGS    := $(FLOW)/logs

RTL       := $(RTL_DIR)/ecf_pkg.sv $(filter-out $(RTL_DIR)/ecf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FUNC_SDC  := constraints/ecf_tile_func.sdc
SHIFT_SDC := constraints/ecf_tile_shift.sdc
FINAL_GDS := $(FLOW)/ecf_tile.gds
HANDOFF   := $(FLOW)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/ecf_tile,.lef .v .spef .gds _slow.lib _fast.lib _func.sdc _shift.sdc \
                   $(if $(METAL_ECO)$(METAL_CHANGE),_eco_report.txt _changed_layers.txt))
PICTURES  := $(PICTURE_STEM)_layout.png $(if $(METAL_ECO)$(METAL_CHANGE),,$(PICTURE_STEM)_density.png $(PICTURE_STEM)_congestion.png) \
             $(if $(METAL_CHANGE),$(PICTURE_STEM)_change.png)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      := 8
ifneq ($(GRADE),)
export VT_FLAVOURS  := R L SL
else
export VT_FLAVOURS  := R L
endif
export FLOW_DIR     := $(FLOW)
export REPORT_DIR   := $(REPORTS)
export NETLIST      := $(FLOW)/1_synth.v
export FUNC_SDC SHIFT_SDC

# Cells that neither synthesis nor repair may choose: weak cells that crowd
# the pins, scan flops and clock gates (the scan swap and the RTL place
# them), flops without a scan twin, latches, and registers of any flavour
# but RVT, the base flavour of registers and the clock tree.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                   DHLx* DLLx* DFF*_ASAP7_75t_*L

# The 1.2 GHz grade reads the SLVT cells too, and in the base revision's
# grade only its threshold stage may place them: on the cones of the paths
# under VT_MARGIN ps of setup slack on the global routes, after their
# repair, up to VT_SHARE percent of the cells. Repair after it may size an
# SLVT cell only within the other flavours, so the stage comes after the
# last repair ahead of routing. In the pileup grade every repair may choose
# SLVT as well, since sizing and buffering the logic classes instead took
# the cells over the floorplan's placed-density limit (runs/r20_pileup_grade.rst).
ifneq ($(GRADE),)
ifeq ($(filter fast-pileup fast-pileup-v2,$(REVISION)),)
DONT_USE   += *_ASAP7_75t_SL
endif
VT_MARGIN  := 40
VT_SHARE   := 30
ROUTE_FROM := 8_vt
GRADE_SETTINGS += VT_MARGIN=$(VT_MARGIN) VT_SHARE=$(VT_SHARE)
else
ROUTE_FROM := 8_grt
endif

# The grade's tree brings the result and ratio units' registers, which
# capture the result_ready port and the lanes' sums, to the mean arrival of
# the core registers, and aims the register port's registers CLOCK_REG_LEAD
# ps before the core registers' mean at FF, so that the first register of a
# chain meets hold in shift without padding on its scan input, whose
# functional bound leaves no room for it (flow/cts.tcl). Its ECO repairs
# hold at FF up to a margin of ECO_HOLD_MARGIN ps on the extracted wires
# (flow/eco.tcl).
# Release 2.0 gates the result unit's waiting entries, so its late group
# names the registers that stay on the ungated tree, in both grades: the
# output register, its pointers and the transfer pulse, which capture
# result_ready.
ifneq ($(V2_REVISION),)
V2_LATE_GROUPS := u_result.out_* u_result.head_q* u_result.count_q* u_result.sent*
ifeq ($(GRADE),)
export CLOCK_LATE_GROUPS := $(V2_LATE_GROUPS)
V2_SETTINGS := CLOCK_LATE_GROUPS=$(CLOCK_LATE_GROUPS)
endif
endif

# A release 2.0 grade's downsizing takes its SLVT cells to LVT where the
# slack allows (flow/downsize.tcl), as the 1.06 GHz layouts' takes LVT to RVT
ifneq ($(GRADE),)
ifneq ($(V2_REVISION),)
export SIZE_VT_SWAP := 1
V2_SETTINGS := SIZE_VT_SWAP=1
endif
endif

ifneq ($(GRADE),)
export CLOCK_LATE_GROUPS := $(if $(V2_REVISION),$(V2_LATE_GROUPS) u_ratio.*,u_result.* u_ratio.*)
export CLOCK_REG_LEAD    := 50
export ECO_HOLD_MARGIN   := 10
GRADE_SETTINGS += CLOCK_LATE_GROUPS=$(CLOCK_LATE_GROUPS) CLOCK_REG_LEAD=$(CLOCK_REG_LEAD) \
                  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
endif

# The outline, frozen at RTL freeze as "WIDTH HEIGHT" of the core in um:
# the base netlist's cells at 50% of the core less the tables, 1.6 to 1
# (runs/r06_rtl_freeze.rst). An empty value derives it from synthesis again.
CORE_SIZE ?= 154.818 97.2
ifneq ($(strip $(CORE_SIZE)),)
export CORE_SIZE
endif

SETTINGS = $(THREADS) $(VT_FLAVOURS) $(CORE_SIZE) $(DONT_USE) $(TOOL_SETTINGS)$(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))$(if $(filter pileup fast-pileup $(V2_REVISION),$(REVISION)), ECO_KEEP_PORT_LOADS=$(ECO_KEEP_PORT_LOADS))$(if $(filter fast-pileup $(V2_REVISION),$(REVISION)), EXTRACTOR=$(EXTRACTOR))$(if $(V2_REVISION), SPARE_CLOCK_UNIT=$(SPARE_CLOCK_UNIT) ROUTE_END_ITER=$(ROUTE_END_ITER) CLOCK_MACRO_LEAD=$(CLOCK_MACRO_LEAD) ECO_HOLD_SLOW=$(ECO_HOLD_SLOW)$(if $(V2_SETTINGS), $(V2_SETTINGS)))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan power scan spares global detail cts vt groute droute route fill eco gds handoff pictures clean-flow FORCE
all: gds handoff pictures

synth:     $(NETLIST)
floorplan: $(FLOW)/2_floorplan.odb
power:     $(FLOW)/3_power.odb
scan:      $(FLOW)/4_scan.odb
spares:    $(FLOW)/4_spares.odb
global:    $(FLOW)/5_global.odb
detail:    $(FLOW)/6_detail.odb
cts:       $(FLOW)/7_cts.odb
vt:        $(FLOW)/8_vt.odb
groute:    $(FLOW)/8_grt.odb
droute:    $(FLOW)/9_detail.odb
route:     $(FLOW)/9_route.odb
fill:      $(FLOW)/10_fill.odb
eco:       $(FLOW)/11_eco.odb
gds:       $(FINAL_GDS)
handoff:   $(HANDOFF_VIEWS)
pictures:  $(PICTURES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or the settings change,
# not their dates. Each stamp holds the inputs' sums and is rewritten only
# when these differ. The partial file is named for the shell, since two
# makes of one revision (sign-off and pictures) can stamp at once.
define stamp
@mkdir -p $(@D); \
partial=$@.$$$$; \
{ sha256sum $(filter-out FORCE,$^); echo "$(SETTINGS)"; } > $$partial; \
cmp -s $$partial $@ || mv $$partial $@; \
rm -f $$partial
endef

# A copy of the sources depends on their content alone, not on the settings
# of the revision that asks for it, so that the revisions that share a copy
# never make it again under each other's runs.
define source_stamp
@mkdir -p $(@D); \
partial=$@.$$$$; \
sha256sum $(filter-out FORCE,$^) > $$partial; \
cmp -s $$partial $@ || mv $$partial $@; \
rm -f $$partial
endef

# $(call run,STAGE,COMMAND) logs the command and records its time. A
# constraint or query that matched nothing fails the stage.
define run
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
  tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
elif grep -E '$(UNMATCHED)' $(LOGS)/$(1).log; then \
  echo "$(1): a constraint or query matched nothing"; exit 1; \
fi; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

FLOW_SETUP := flow/setup.tcl $(FUNC_SDC) $(TOOL_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# GIVEN_NETLIST=PATH lays out a netlist synthesized elsewhere, such as the
# 1.06 GHz grade's build/flow/1_synth.v in the 1.2 GHz grade's flow, in place
# of the revision's own synthesis.
GIVEN_NETLIST ?=

ifeq ($(strip $(GIVEN_NETLIST)),)
$(FLOW)/1_synth.stamp: $(RTL) $(FUNC_SDC) flow/cells.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(NETLIST): $(FLOW)/1_synth.stamp
	$(call run,synth,$(SYNTHESIZE) $@ $(FUNC_SDC) $(REPORTS) $(RTL))
	$(call run,cells,$(LAYOUT) flow/cells.tcl)
	@cat $(REPORTS)/cells_by_unit.txt
else
$(FLOW)/1_synth.stamp: $(GIVEN_NETLIST) flow/cells.tcl $(FLOW_SETUP) FORCE
	$(stamp)

ifeq ($(REVISION)/$(GIVEN_NETLIST),fast/build/flow/1_synth.v)
build/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory REVISION=base synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-pileup/$(PILEUP)/flow/1_synth.v)
$(PILEUP)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory pileup-source
	@$(MAKE) --no-print-directory REVISION=pileup synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-eco1/$(ECO1)/flow/1_synth.v)
$(ECO1)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory eco1-source
	@$(MAKE) --no-print-directory REVISION=eco1 synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-eco2/$(ECO2)/flow/1_synth.v)
$(ECO2)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory eco2-source
	@$(MAKE) --no-print-directory REVISION=eco2 synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-pileup-eco2/$(PILEUP_ECO2)/flow/1_synth.v)
$(PILEUP_ECO2)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory pileup-eco2-source
	@$(MAKE) --no-print-directory REVISION=pileup-eco2 synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-v2/$(V2)/flow/1_synth.v)
$(V2)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory v2-source
	@$(MAKE) --no-print-directory REVISION=v2 synth
endif
ifeq ($(REVISION)/$(GIVEN_NETLIST),fast-pileup-v2/$(PILEUP_V2)/flow/1_synth.v)
$(PILEUP_V2)/flow/1_synth.v: FORCE
	@$(MAKE) --no-print-directory pileup-v2-source
	@$(MAKE) --no-print-directory REVISION=pileup-v2 synth
endif

$(NETLIST): $(FLOW)/1_synth.stamp
	cp $(GIVEN_NETLIST) $@
	$(call run,cells,$(LAYOUT) flow/cells.tcl)
	@cat $(REPORTS)/cells_by_unit.txt
endif

# ----------------------------------------------------------------------------
# Floorplan, grid and scan
# ----------------------------------------------------------------------------

$(FLOW)/2_floorplan.stamp: $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@grep -E "^(floorplan|bands|table rows|pins):" $(LOGS)/floorplan.log

$(FLOW)/3_power.stamp: $(FLOW)/2_floorplan.odb flow/power.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/3_power.odb: $(FLOW)/3_power.stamp
	$(call run,power,$(LAYOUT) flow/power.tcl)
	@grep -E "^(taps|power):" $(LOGS)/power.log

$(FLOW)/4_scan.stamp: $(FLOW)/3_power.odb flow/scan.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/4_scan.odb: $(FLOW)/4_scan.stamp
	$(call run,scan,$(LAYOUT) flow/scan.tcl)
	@grep "^scan:" $(LOGS)/scan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare-cell clusters, fixed before placement (the specification's
# floorplan section)
$(FLOW)/4_spares.stamp: $(FLOW)/4_scan.odb flow/spares.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/4_spares.odb: $(FLOW)/4_spares.stamp
	$(call run,spares,$(LAYOUT) flow/spares.tcl)
	@grep "^spares:" $(LOGS)/spares.log

$(FLOW)/5_global.stamp: $(FLOW)/4_spares.odb flow/place_global.tcl flow/stitch.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/5_global.odb: $(FLOW)/5_global.stamp
	$(call run,global,$(LAYOUT) flow/place_global.tcl)
	@grep -E "^(regions|stitch):" $(LOGS)/global.log
	@cat $(REPORTS)/regions.txt

$(FLOW)/6_detail.stamp: $(FLOW)/5_global.odb flow/place_detail.tcl flow/report.tcl $(if $(V2_REVISION),flow/spare_clock.tcl) \
                        $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/6_detail.odb: $(FLOW)/6_detail.stamp
	$(call run,detail,$(LAYOUT) flow/place_detail.tcl)
ifneq ($(V2_REVISION),)
	$(call run,spare_clock,$(LAYOUT) flow/spare_clock.tcl)
	@grep "^spare_clock:" $(LOGS)/spare_clock.log
endif
	@cat $(REPORTS)/detail_timing_summary.txt $(REPORTS)/detail_pass_distance.txt $(REPORTS)/detail_flavours.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(FLOW)/7_cts.stamp: $(FLOW)/6_detail.odb flow/cts.tcl flow/hold_shift.tcl flow/report.tcl \
                     $(SHIFT_SDC) $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/7_cts.odb: $(FLOW)/7_cts.stamp
	$(call run,cts,$(LAYOUT) flow/cts.tcl)
	$(call run,cts_shift,HOLD_STAGE=7_cts $(LAYOUT) flow/hold_shift.tcl)
	@grep "^cts:" $(LOGS)/cts.log
	@grep "^shift:" $(LOGS)/cts_shift.log
	@cat $(REPORTS)/cts_timing_summary.txt $(REPORTS)/port_skew.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(FLOW)/8_grt.stamp: $(FLOW)/7_cts.odb flow/route_global.tcl flow/report.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/8_grt.odb: $(FLOW)/8_grt.stamp
	$(call run,grt,$(LAYOUT) flow/route_global.tcl)
	@grep -E "^grt:|GRT-9010|GRT-9011" $(LOGS)/grt.log
	@cat $(REPORTS)/grt_timing_summary.txt

# Threshold flavours of the 1.2 GHz grade: SLVT on the cones that the timing
# on the global routes names, then the leakage of the layout before and
# after at TT and SS, each corner in a session of its own
leakage = LEAKAGE_STAGE=$(1) LEAKAGE_CORNER=$(2) LEAKAGE_REPORT=$(REPORTS)/$(or $(3),vt)_leakage.txt \
          $(LAYOUT) flow/leakage.tcl

$(FLOW)/8_vt.stamp: $(FLOW)/8_grt.odb flow/vt_assign.tcl flow/leakage.tcl flow/report.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/8_vt.odb: $(FLOW)/8_vt.stamp
	$(call run,vt,VT_FROM=8_grt VT_TO=8_vt VT_MARGIN=$(VT_MARGIN) VT_SHARE=$(VT_SHARE) $(LAYOUT) flow/vt_assign.tcl)
	@grep "^vt:" $(LOGS)/vt.log
	@rm -f $(REPORTS)/vt_leakage.txt
	$(call run,leakage_before_tt,$(call leakage,8_grt,TT))
	$(call run,leakage_before_ss,$(call leakage,8_grt,SS))
	$(call run,leakage_after_tt,$(call leakage,8_vt,TT))
	$(call run,leakage_after_ss,$(call leakage,8_vt,SS))
	@cat $(REPORTS)/vt_leakage.txt

$(FLOW)/9_detail.stamp: $(FLOW)/$(ROUTE_FROM).odb flow/route_detail.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/9_detail.odb: $(FLOW)/9_detail.stamp
	$(call run,route,ROUTE_FROM=$(ROUTE_FROM) $(LAYOUT) flow/route_detail.tcl)
	@grep "^route:" $(LOGS)/route.log
	@cat $(REPORTS)/route_markers.txt

# The markers that the first route leaves are repaired on the routed design
$(FLOW)/9_route.stamp: $(FLOW)/9_detail.odb flow/route_repair.tcl flow/report.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/9_route.odb: $(FLOW)/9_route.stamp
	$(call run,repair,$(LAYOUT) flow/route_repair.tcl)
	@grep "^repair:" $(LOGS)/repair.log
	@cat $(REPORTS)/route_timing_summary.txt

# ----------------------------------------------------------------------------
# Fill, ECO and GDS
# ----------------------------------------------------------------------------

$(FLOW)/10_fill.stamp: $(FLOW)/9_route.odb flow/fill.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/10_fill.odb: $(FLOW)/10_fill.stamp
	$(call run,fill,$(LAYOUT) flow/fill.tcl)
	@grep "^fill:" $(LOGS)/fill.log

ifneq ($(METAL_CHANGE),)
# Release 1.4's change starts from the final layout of a shipping layout of
# release 1.3, which is built first, and takes the changed netlist as
# files.synth.
START_FLOW := $(patsubst %,build/%/flow,$(subst -,_,$(START_REVISION)))
START_FLOW := $(if $(filter pileup,$(START_REVISION)),$(PILEUP)/flow,$(START_FLOW))

$(START_FLOW)/11_eco.odb $(START_FLOW)/ecf_tile.gds: FORCE
	@$(MAKE) --no-print-directory REVISION=$(START_REVISION) gds

$(FLOW)/11_eco.stamp: $(START_FLOW)/11_eco.odb $(NETLIST) $(ECO_PATCH) flow/metal_change.sh flow/metal_change.tcl \
                      flow/spare_patch.tcl flow/wire_pieces.tcl flow/metal_splice.py flow/metal_route.tcl \
                      flow/extract.tcl flow/spef_opens.py \
                      flow/metal_merge.tcl flow/metal_change_timing.tcl flow/report.tcl tools/messages.mk \
                      $(SHIFT_SDC) $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/11_eco.odb: $(FLOW)/11_eco.stamp
	$(call run,metal_change_stage,LAYOUT="$(LAYOUT)" EXTRACT_COMMAND="$(EXTRACT)" ECO_START=$(START_FLOW)/11_eco.odb START_DEF=$(START_FLOW)/11_eco.def \
	  ECO_PATCH=$(ECO_PATCH) flow/metal_change.sh)
	$(call run,metal_change_func,ECO_MODE=func ECO_SDC=$(FUNC_SDC) $(LAYOUT) flow/metal_change_timing.tcl)
	$(call run,metal_change_shift,ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) $(LAYOUT) flow/metal_change_timing.tcl)
	@grep -h "^spare patch:\|^metal change:\|^metal route:" $(LOGS)/metal_change_stage.log
	@grep -h "^metal change: .* WNS" $(LOGS)/metal_change_func.log $(LOGS)/metal_change_shift.log
else ifeq ($(METAL_ECO),)
# Release 2.0's layouts downsize cells on the routed layout ahead of the ECO
ECO_FROM := $(if $(V2_REVISION),10_size,10_fill)

$(FLOW)/10_size.stamp: $(FLOW)/10_fill.odb flow/downsize.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/10_size.odb: $(FLOW)/10_size.stamp
	$(call run,size,$(LAYOUT) flow/downsize.tcl)
	@grep "^size:" $(LOGS)/size.log

$(FLOW)/11_eco.stamp: $(FLOW)/$(ECO_FROM).odb flow/eco.tcl flow/eco_check.tcl flow/report.tcl flow/clock_leads.tcl \
                      $(SHIFT_SDC) $(FLOW_SETUP) FORCE
	$(stamp)

# One round a mode, the functional one first, then both modes timed again
# on the final layout, since the shift round does not time the functional
# mode
$(FLOW)/11_eco.odb: $(FLOW)/11_eco.stamp
	$(call run,eco_func,ECO_MODE=func ECO_SDC=$(FUNC_SDC) ECO_FROM=$(ECO_FROM) $(LAYOUT) flow/eco.tcl)
	$(call run,eco_shift,ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) ECO_FROM=11_eco $(LAYOUT) flow/eco.tcl)
	$(call run,eco_check_func,CHECK_STAGE=11_eco CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) $(LAYOUT) flow/eco_check.tcl)
	$(call run,eco_check_shift,CHECK_STAGE=11_eco CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) $(LAYOUT) flow/eco_check.tcl)
	@grep -h "^eco:" $(LOGS)/eco_func.log $(LOGS)/eco_shift.log
	@grep -h "^eco check:" $(LOGS)/eco_check_func.log $(LOGS)/eco_check_shift.log
	@grep -h "^leads:" $(LOGS)/eco_func.log
	@cat $(REPORTS)/eco_func_timing_summary.txt $(REPORTS)/eco_shift_timing_summary.txt
else
# The metal change starts from the final layout of its spare-cell revision,
# which is built first, and takes the changed netlist as files.synth.
START_FLOW := $(if $(filter fast,$(START_REVISION)),build/fast/flow,build/flow)
ECO_PATCH  := eco/eco1/patch.tcl

$(START_FLOW)/11_eco.odb $(START_FLOW)/ecf_tile.gds: FORCE
	@$(MAKE) --no-print-directory REVISION=$(START_REVISION) gds

$(FLOW)/11_eco.stamp: $(START_FLOW)/11_eco.odb $(NETLIST) $(ECO_PATCH) flow/metal_eco.tcl flow/metal_eco_timing.tcl flow/report.tcl \
                      $(SHIFT_SDC) $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/11_eco.odb: $(FLOW)/11_eco.stamp
	$(call run,metal_eco,ECO_START=$(START_FLOW)/11_eco.odb ECO_PATCH=$(ECO_PATCH) $(LAYOUT) flow/metal_eco.tcl)
	$(call run,metal_eco_func,ECO_MODE=func ECO_SDC=$(FUNC_SDC) $(LAYOUT) flow/metal_eco_timing.tcl)
	$(call run,metal_eco_shift,ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) $(LAYOUT) flow/metal_eco_timing.tcl)
	@grep -h "^metal eco:" $(LOGS)/metal_eco.log $(LOGS)/metal_eco_func.log $(LOGS)/metal_eco_shift.log
endif

$(FLOW)/gds.stamp: $(FLOW)/11_eco.odb flow/merge_gds.py $(if $(METAL_ECO)$(METAL_CHANGE),$(START_FLOW)/ecf_tile.gds flow/gds_layers.py) FORCE
	$(stamp)

$(FINAL_GDS): $(FLOW)/gds.stamp
	$(call run,gds,$(MERGE_GDS) flow/merge_gds.py $(FLOW)/11_eco.def $@)
	@grep "^merge_gds:" $(LOGS)/gds.log
ifneq ($(METAL_ECO)$(METAL_CHANGE),)
	$(call run,gds_layers,$(MERGE_GDS) flow/gds_layers.py $(START_FLOW)/ecf_tile.gds $@ $(REPORTS)/changed_layers.txt)
	@cat $(REPORTS)/changed_layers.txt
endif

# Release 1.2's change made again by release 1.4's stage, which keeps the
# existing wires, from the base layout: a trial that replaces nothing, whose
# changed layers stand beside release 1.2's eight
TRIAL := build/metal_trial

.PHONY: metal-trial
metal-trial:
	@$(MAKE) --no-print-directory REVISION=base gds
	@rm -rf $(TRIAL)
	@mkdir -p $(TRIAL)/reports $(TRIAL)/logs
	FLOW_DIR=$(TRIAL) REPORT_DIR=$(TRIAL)/reports LAYOUT="$(LAYOUT)" EXTRACT_COMMAND="$(EXTRACT)" ECO_START=build/flow/11_eco.odb \
	  START_DEF=build/flow/11_eco.def ECO_PATCH=eco/eco2/trial_eco1.tcl flow/metal_change.sh
	$(MERGE_GDS) flow/merge_gds.py $(TRIAL)/11_eco.def $(TRIAL)/ecf_tile.gds > $(TRIAL)/logs/gds.log
	$(MERGE_GDS) flow/gds_layers.py build/flow/ecf_tile.gds $(TRIAL)/ecf_tile.gds $(TRIAL)/reports/changed_layers.txt \
	  > $(TRIAL)/logs/gds_layers.log
	@cat $(TRIAL)/reports/metal_change_spares.txt $(TRIAL)/reports/metal_change_branches.txt $(TRIAL)/reports/changed_layers.txt

# Leakage of the final layout's cells at TT and SS, for any revision
.PHONY: leakage
leakage: $(FLOW)/11_eco.odb
	@rm -f $(REPORTS)/final_leakage.txt
	$(call run,leakage_final_tt,$(call leakage,11_eco,TT,final))
	$(call run,leakage_final_ss,$(call leakage,11_eco,SS,final))
	@cat $(REPORTS)/final_leakage.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Abstract, netlist without fill and taps, parasitics, constraints, GDS, and
# a timing view and the clock arrivals of each corner written in a session of
# its own, then a manifest of the folder that names the commit and the run
HANDOFF_CLOCKS   := $(HANDOFF)/ecf_tile_slow_clocks.txt $(HANDOFF)/ecf_tile_fast_clocks.txt
HANDOFF_MANIFEST := $(HANDOFF)/manifest.txt

handoff: $(HANDOFF_CLOCKS) $(HANDOFF_MANIFEST)

$(FLOW)/handoff.stamp: $(FLOW)/11_eco.odb $(FINAL_GDS) flow/handoff.tcl flow/manifest.py $(SHIFT_SDC) $(FLOW_SETUP) FORCE
	$(stamp)

# The SPEF and SDC copies keep their sources' dates, which are older than the
# stamp, so every view is touched to avoid redoing the step on every call.
$(HANDOFF_VIEWS) $(HANDOFF_CLOCKS) $(HANDOFF_MANIFEST) &: $(FLOW)/handoff.stamp
	$(call run,handoff_slow,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=slow $(LAYOUT) flow/handoff.tcl)
	$(call run,handoff_fast,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=fast $(LAYOUT) flow/handoff.tcl)
	cp $(FINAL_GDS) $(HANDOFF)/ecf_tile.gds
ifneq ($(METAL_ECO),)
	{ echo "ecf_tile metal change $(REVISION): spares taken, nets changed, slack through the spares"; echo; \
	  cat $(REPORTS)/metal_eco.txt; echo; \
	  cat $(REPORTS)/metal_eco_func_slack.txt; tail -n +2 $(REPORTS)/metal_eco_shift_slack.txt; echo; \
	  grep -h "^metal eco: [0-9]* cells" $(LOGS)/metal_eco.log; } > $(HANDOFF)/ecf_tile_eco_report.txt
	cp $(REPORTS)/changed_layers.txt $(HANDOFF)/ecf_tile_changed_layers.txt
endif
ifneq ($(METAL_CHANGE),)
	{ echo "ecf_tile metal change $(REVISION) from $(START_REVISION): spares taken, connections, slack through the spares, masks"; echo; \
	  cat $(REPORTS)/metal_change_spares.txt; echo; \
	  echo "Connections made (joined) and cut, by net"; cat $(REPORTS)/metal_change_nets.txt; echo; \
	  echo "New routing, by net"; cat $(REPORTS)/metal_change_branches.txt; echo; \
	  cat $(REPORTS)/metal_change_func_slack.txt; tail -n +2 $(REPORTS)/metal_change_shift_slack.txt; echo; \
	  cat $(REPORTS)/changed_layers.txt; } > $(HANDOFF)/ecf_tile_eco_report.txt
	cp $(REPORTS)/changed_layers.txt $(HANDOFF)/ecf_tile_changed_layers.txt
endif
	@touch $(HANDOFF_VIEWS) $(HANDOFF_CLOCKS)
	python3 flow/manifest.py $(HANDOFF) --out $(HANDOFF_MANIFEST) --revision $(REVISION) \
	  --layout $(FLOW)/11_eco.def --run "make $(strip $(MAKEOVERRIDES) $(MAKECMDGOALS))"
	@ls $(HANDOFF_VIEWS) $(HANDOFF_CLOCKS)

# Both revisions and the 1.2 GHz grade drop into one slot, so the pileup
# revision's and the grade's abstracts must agree with the base revision's
# pin for pin. The check reads the views that are there and builds none.
BASE_LEF   := build/flow/handoff/ecf_tile.lef
PILEUP_LEF := $(PILEUP)/flow/handoff/ecf_tile.lef
FAST_LEF   := build/fast/flow/handoff/ecf_tile.lef
ECO1_LEFS  := $(ECO1)/flow/handoff/ecf_tile.lef build/fast_eco1/flow/handoff/ecf_tile.lef
FAST_PILEUP_LEF := build/fast_pileup/flow/handoff/ecf_tile.lef
ECO2_LEFS  := $(ECO2)/flow/handoff/ecf_tile.lef build/fast_eco2/flow/handoff/ecf_tile.lef \
              $(PILEUP_ECO2)/flow/handoff/ecf_tile.lef build/fast_pileup_eco2/flow/handoff/ecf_tile.lef
V2_LEFS    := $(V2)/flow/handoff/ecf_tile.lef build/fast_v2/flow/handoff/ecf_tile.lef \
              $(PILEUP_V2)/flow/handoff/ecf_tile.lef build/fast_pileup_v2/flow/handoff/ecf_tile.lef

.PHONY: handoff-check handoff-check-fault
handoff-check:
	@status=0; \
	for lef in $(PILEUP_LEF) $(FAST_LEF) $(ECO1_LEFS) $(FAST_PILEUP_LEF) $(ECO2_LEFS) $(V2_LEFS); do \
	  echo "handoff-check: $$lef against $(BASE_LEF)"; \
	  python3 checks/handoff_pins.py $(BASE_LEF) $$lef || status=1; \
	done; \
	exit $$status

# A copy of a short abstract with pass_out[0] one track up must fail the
# check on that pin, and the abstract itself must pass.
handoff-check-fault:
	@mkdir -p $(CI)
	@python3 checks/handoff_pins.py tests/cases/handoff_pins.lef tests/cases/handoff_pins.lef > /dev/null || \
	  { echo "handoff-check-fault: tests/cases/handoff_pins.lef does not pass against itself"; exit 1; }
	@if python3 checks/handoff_pins.py tests/cases/handoff_pins.lef tests/cases/handoff_pins_moved.lef \
	  > $(CI)/handoff_pins_fault.log 2>&1; then \
	  echo "handoff-check-fault: the check passed a moved pin"; exit 1; \
	fi
	@grep -q "^FAIL  pin pass_out\[0\] shape" $(CI)/handoff_pins_fault.log || \
	  { cat $(CI)/handoff_pins_fault.log; echo "handoff-check-fault: pass_out[0] was not found moved"; exit 1; }
	@grep "^FAIL" $(CI)/handoff_pins_fault.log | sed "s/^/handoff-check-fault caught: /"

# The paths by class at global placement, before any repair, beside those
# that every later stage writes
.PHONY: global-classes
global-classes: $(FLOW)/5_global.odb
	$(call run,global_classes,$(LAYOUT) flow/global_classes.tcl)
	@cat $(REPORTS)/global_timing_summary.txt $(REPORTS)/global_path_classes.txt

# ----------------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------------

# The flow's and sign-off's parasitics of the final layout net by net, and
# the endpoint slacks of each mode (setup at SS, hold at FF) on the flow's
# extraction, on sign-off's and on sign-off's own timing. Reads the last
# sign-off run of the revision and builds nothing.
CORRELATION     := $(FLOW)/correlation
SIGNOFF_OUT     ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: correlation
correlation:
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "correlation: no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(CORRELATION)
	python3 flow/parasitics_compare.py $(FLOW)/11_eco.def $(FLOW)/11_eco.spef $(SIGNOFF_OUT)/parasitics/SS.spef \
	  --out $(REPORTS)/correlation_parasitics.txt > /dev/null
	$(call run,correlation_flow_func,CORR_STAGE=11_eco CORR_SDC=$(FUNC_SDC) CORR_SPEF=$(FLOW)/11_eco.spef \
	  CORR_OUT=$(CORRELATION)/flow_func $(LAYOUT) flow/correlation.tcl)
	$(call run,correlation_signoff_func,CORR_STAGE=11_eco CORR_SDC=$(FUNC_SDC) CORR_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  CORR_OUT=$(CORRELATION)/signoff_func $(LAYOUT) flow/correlation.tcl)
	$(call run,correlation_flow_shift,CORR_STAGE=11_eco CORR_SDC=$(SHIFT_SDC) CORR_SPEF=$(FLOW)/11_eco.spef \
	  CORR_OUT=$(CORRELATION)/flow_shift $(LAYOUT) flow/correlation.tcl)
	$(call run,correlation_signoff_shift,CORR_STAGE=11_eco CORR_SDC=$(SHIFT_SDC) CORR_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  CORR_OUT=$(CORRELATION)/signoff_shift $(LAYOUT) flow/correlation.tcl)
	python3 flow/slack_compare.py $(SIGNOFF_OUT)/timing $(CORRELATION) --worst 200 \
	  --out $(REPORTS)/correlation_slack.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The layout picture shows the final routed design, the density map the
# legal placement and the congestion map the global route.
# A metal change keeps its start's placement and global routes, so it has
# the layout picture alone.
ifeq ($(METAL_ECO)$(METAL_CHANGE),)
$(FLOW)/pictures.stamp: $(FLOW)/6_detail.odb $(FLOW)/8_grt.odb $(FLOW)/11_eco.odb flow/picture.tcl FORCE
	$(stamp)
else
$(FLOW)/pictures.stamp: $(FLOW)/11_eco.odb flow/picture.tcl $(if $(METAL_CHANGE),flow/change_picture.tcl) FORCE
	$(stamp)

$(PICTURES) &: $(FLOW)/pictures.stamp
	@mkdir -p runs
	$(call run,picture_layout,PICTURE_DEF=$(FLOW)/11_eco.def \
	  PICTURE_LAYOUT=$(PICTURE_STEM)_layout.png $(PICTURE) flow/picture.tcl)
ifneq ($(METAL_CHANGE),)
	$(call run,picture_change,PICTURE_DEF=$(FLOW)/11_eco.def \
	  PICTURE_CHANGE=$(PICTURE_STEM)_change.png $(PICTURE) flow/change_picture.tcl)
endif
endif

ifeq ($(METAL_ECO)$(METAL_CHANGE),)
$(PICTURES) &: $(FLOW)/pictures.stamp
	@mkdir -p runs
	$(call run,picture_layout,PICTURE_DEF=$(FLOW)/11_eco.def \
	  PICTURE_LAYOUT=$(PICTURE_STEM)_layout.png $(PICTURE) flow/picture.tcl)
	$(call run,picture_density,PICTURE_DEF=$(FLOW)/6_detail.def \
	  PICTURE_DENSITY=$(PICTURE_STEM)_density.png $(PICTURE) flow/picture.tcl)
	$(call run,picture_congestion,PICTURE_DEF=$(FLOW)/8_grt.def \
	  PICTURE_CONGESTION=$(PICTURE_STEM)_congestion.png $(PICTURE) flow/picture.tcl)
endif

# The final layout with its spare clusters marked, for the run records
.PHONY: spare-picture
spare-picture: $(FLOW)/11_eco.odb
	$(call run,picture_spares,PICTURE_DEF=$(FLOW)/11_eco.def \
	  PICTURE_SPARES=$(PICTURE_STEM)_spares.png $(PICTURE) flow/spare_picture.tcl)
	@grep "^spare_picture:" $(LOGS)/picture_spares.log

# A metal change's layout with its taken spares and changed nets marked
.PHONY: change-picture
change-picture: $(FLOW)/11_eco.odb
	$(call run,picture_change,PICTURE_DEF=$(FLOW)/11_eco.def \
	  PICTURE_CHANGE=$(PICTURE_STEM)_change.png $(PICTURE) flow/change_picture.tcl)
	@grep "^change_picture:" $(LOGS)/picture_change.log

clean-flow:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM
VIEWS      := build/views/fakeregfile_128x64.lib build/views/fakeram7_64x28.lib

.PHONY: views signoff
views: $(VIEWS)

build/views/%.lib: $(MACRO_LIBS)/%.lib flow/macro_views.py
	python3 flow/macro_views.py $< $@

# The whole sign-off run on the final layout, then the project's own
# sign-off scripts. A run empties its folder first. The release bars allow
# no open item; SIGNOFF_FLAGS="--release --record" also writes the run's
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --release

# One revision: both run whatever the other's result, and either failing
# fails the target.
.PHONY: signoff-revision
signoff-revision: gds handoff $(VIEWS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))) || status=1; \
	$(MAKE) --no-print-directory signoff-checks FINAL_STAGE=11_eco || status=1; \
	$(if $(V2_REVISION),$(MAKE) --no-print-directory power-view || status=1;) \
	exit $$status

# The chip team's power view of a release 2.0 layout: the cells' power by
# unit and class on the workload at TT from the last sign-off run, the
# macros' figure and the cells' leakage at TT and SS, added to the hand-off
# folder, whose manifest is written again
POWER_VIEW := $(HANDOFF)/ecf_tile_power.txt

.PHONY: power-view
power-view: leakage power-table
	{ echo "ecf_tile $(REVISION): cells' power on the workload at TT from sign-off's power report ($(SIGNOFF_OUT)),"; \
	  echo "macros' fixed power, and the cells' leakage at TT and SS of the final layout"; echo; \
	  cat $(POWER_TABLE); echo; \
	  echo "Leakage of the cells"; cat $(REPORTS)/final_leakage.txt; } > $(POWER_VIEW)
	python3 flow/manifest.py $(HANDOFF) --out $(HANDOFF_MANIFEST) --revision $(REVISION) \
	  --layout $(FLOW)/11_eco.def --run "make $(strip $(MAKEOVERRIDES) $(MAKECMDGOALS))"

# Every layout of releases 1.4 and 2.0: the base revision and the 1.2 GHz
# grade with their spares, release 1.2's metal change of each (eco1,
# fast-eco1), the pileup revision and its 1.2 GHz grade (fast-pileup),
# release 1.4's metal change of the four that shipped (eco2, fast-eco2,
# pileup-eco2, fast-pileup-eco2), and release 2.0's four gated layouts (v2,
# fast-v2, pileup-v2, fast-pileup-v2). The base is built first, because
# every other layout is held to its pins and outline and the grade lays out
# its netlist, and the changed netlists and the pileup netlist next, since
# the metal changes and the grades take them. Three chains then build side
# by side, each layout after the one it starts from: the pileup revision,
# its grade and their tag enables; the base's two metal changes, then the
# base revision's gated layout and its grade; the grade and its two metal
# changes, then the pileup revision's gated layout and its grade. The
# pictures are drawn in the background while the sign-off runs go two at a
# time.
REVISION_JOBS ?= 7
LAYOUTS       := base fast eco1 fast-eco1 pileup fast-pileup eco2 fast-eco2 pileup-eco2 fast-pileup-eco2 \
                 v2 fast-v2 pileup-v2 fast-pileup-v2

# $(call build_layouts,LOG,REVISIONS) builds each in turn into one log
build_layouts = { for revision in $(2); do \
                    $(MAKE) --no-print-directory REVISION=$$revision gds handoff || exit 1; \
                  done; } > build/signoff/$(1)_build.log 2>&1

# $(call signoff_pair,FIRST,SECOND) signs off two layouts side by side
signoff_pair = $(MAKE) --no-print-directory REVISION=$(1) signoff-revision SIGNOFF_JOBS=$(REVISION_JOBS) \
                 > build/signoff/$(1).log 2>&1 & first=$$!; \
               $(MAKE) --no-print-directory REVISION=$(2) signoff-revision SIGNOFF_JOBS=$(REVISION_JOBS) \
                 > build/signoff/$(2).log 2>&1 & second=$$!; \
               wait $$first || status=1; \
               wait $$second || status=1

signoff: $(VIEWS)
	@status=0; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory REVISION=base gds handoff || status=1; \
	$(MAKE) --no-print-directory pileup-source eco1-source eco2-source pileup-eco2-source v2-source pileup-v2-source || status=1; \
	$(MAKE) --no-print-directory REVISION=eco1 synth || status=1; \
	$(MAKE) --no-print-directory REVISION=pileup synth || status=1; \
	$(MAKE) --no-print-directory REVISION=eco2 synth || status=1; \
	$(MAKE) --no-print-directory REVISION=pileup-eco2 synth || status=1; \
	$(MAKE) --no-print-directory REVISION=v2 synth || status=1; \
	$(MAKE) --no-print-directory REVISION=pileup-v2 synth || status=1; \
	$(call build_layouts,pileup,pileup fast-pileup pileup-eco2 fast-pileup-eco2) & pileup=$$!; \
	$(call build_layouts,eco1,eco1 eco2 v2 fast-v2) & eco1=$$!; \
	$(call build_layouts,fast,fast fast-eco1 fast-eco2 pileup-v2 fast-pileup-v2) & fast=$$!; \
	wait $$pileup || { tail -30 build/signoff/pileup_build.log; status=1; }; \
	wait $$eco1 || { tail -30 build/signoff/eco1_build.log; status=1; }; \
	wait $$fast || { tail -30 build/signoff/fast_build.log; status=1; }; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	{ for revision in $(LAYOUTS); do \
	    $(MAKE) --no-print-directory REVISION=$$revision pictures || exit 1; \
	  done; } > build/signoff/pictures.log 2>&1 & pictures=$$!; \
	$(call signoff_pair,base,fast); \
	$(call signoff_pair,eco1,fast-eco1); \
	$(call signoff_pair,pileup,fast-pileup); \
	$(call signoff_pair,eco2,fast-eco2); \
	$(call signoff_pair,pileup-eco2,fast-pileup-eco2); \
	$(call signoff_pair,v2,fast-v2); \
	$(call signoff_pair,pileup-v2,fast-pileup-v2); \
	wait $$pictures || { tail -30 build/signoff/pictures.log; echo "pictures failed"; status=1; }; \
	for revision in $(LAYOUTS); do \
	  echo "$$revision:"; \
	  grep -E "^(SIGNOFF|FAIL|ERROR) |^[a-z]+ +(passed|failed) " build/signoff/$$revision.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pileup revision
# ----------------------------------------------------------------------------

# The copy is made again whenever the frozen sources or the patches change.
PILEUP_PATCHES := eco/pileup/rtl.patch eco/pileup/tb.patch eco/pileup/eco1_rtl.patch eco/pileup/eco1_tb.patch
PILEUP_INPUTS  := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(PILEUP_PATCHES)

.PHONY: pileup-source pileup pileup-signoff
pileup-source: $(PILEUP)/source/applied

$(PILEUP)/source.stamp: $(PILEUP_INPUTS) FORCE
	$(source_stamp)

$(PILEUP)/source/applied: $(PILEUP)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(PILEUP_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

pileup: pileup-source
	$(MAKE) --no-print-directory REVISION=pileup all

# ----------------------------------------------------------------------------
# 1.2 GHz grade
# ----------------------------------------------------------------------------

# The base revision's netlist laid out at 0.833 ns in its own folder
.PHONY: fast fast-signoff
fast:
	$(MAKE) --no-print-directory REVISION=fast all

fast-signoff:
	$(MAKE) --no-print-directory REVISION=fast signoff-revision

pileup-signoff: pileup-source
	$(MAKE) --no-print-directory REVISION=pileup signoff-revision

# ----------------------------------------------------------------------------
# Release 1.2 change
# ----------------------------------------------------------------------------

# The base revision with error jets kept from passing, as a patched copy of
# the frozen RTL and testbench, made again whenever they or the patches change
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_INPUTS  := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(ECO1_PATCHES)

.PHONY: eco1-source
eco1-source: $(ECO1)/source/applied

$(ECO1)/source.stamp: $(ECO1_INPUTS) FORCE
	$(source_stamp)

$(ECO1)/source/applied: $(ECO1)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Release 1.4 change
# ----------------------------------------------------------------------------

# The tag enable, as patched copies of each revision's sources after its
# own series: the base revision's after release 1.2's change, the pileup
# revision's after the pileup series. The released copies stay as they are.
ECO2         := build/eco2
PILEUP_ECO2  := build/pileup_eco2
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch)
PILEUP_ECO2_PATCHES := $(PILEUP_PATCHES) eco/pileup/eco2_rtl.patch $(wildcard eco/pileup/eco2_tb.patch)

.PHONY: eco2-source pileup-eco2-source
eco2-source: $(ECO2)/source/applied
pileup-eco2-source: $(PILEUP_ECO2)/source/applied

$(ECO2)/source.stamp: $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(ECO2_PATCHES) FORCE
	$(source_stamp)

$(PILEUP_ECO2)/source.stamp: $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(PILEUP_ECO2_PATCHES) FORCE
	$(source_stamp)

$(ECO2)/source/applied: $(ECO2)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

$(PILEUP_ECO2)/source/applied: $(PILEUP_ECO2)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(PILEUP_ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# The clock gates of release 2.0, as patched copies of each revision's
# sources after its release 1.4 change, with the core reset withholding
# jet_in_ready and result_valid, and the register-side reset reg_rdata, from
# the edge that asserts it (reset_rtl.patch). The copies of the released
# layouts stay as they are. The bench is release 1.4's, and only release
# 2.0's configurations run its reset entry tests.
V2_PATCHES        := $(ECO2_PATCHES) eco/v2/rtl.patch eco/v2/reset_rtl.patch
PILEUP_V2_PATCHES := $(PILEUP_ECO2_PATCHES) eco/pileup/v2_rtl.patch eco/pileup/v2_reset_rtl.patch

.PHONY: v2-source pileup-v2-source
v2-source: $(V2)/source/applied
pileup-v2-source: $(PILEUP_V2)/source/applied

$(V2)/source.stamp: $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(V2_PATCHES) FORCE
	$(source_stamp)

$(PILEUP_V2)/source.stamp: $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)) $(PILEUP_V2_PATCHES) FORCE
	$(source_stamp)

$(V2)/source/applied: $(V2)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(V2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

$(PILEUP_V2)/source/applied: $(PILEUP_V2)/source.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(PILEUP_V2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

include tools/verify.mk
include checks/checks.mk
include flow/power.mk
include flow/power_estimate.mk
