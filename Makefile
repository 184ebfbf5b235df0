# ============================================================================
# Makefile  Build of the ECF tile from RTL through placement
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW    := build/flow
REPORTS := $(FLOW)/reports
LOGS    := $(FLOW)/logs

RTL      := rtl/ecf_pkg.sv $(filter-out rtl/ecf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/ecf_tile_func.sdc

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      := 8
export VT_FLAVOURS  := R L
export FLOW_DIR     := $(FLOW)
export REPORT_DIR   := $(REPORTS)
export NETLIST      := $(FLOW)/1_synth.v
export FUNC_SDC

# Cells that neither synthesis nor repair may choose: weak cells that crowd
# the pins, scan flops and clock gates (the scan swap and the RTL place
# them), flops without a scan twin, latches, and registers of any flavour
# but RVT, the base flavour of registers and the clock tree.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                   DHLx* DLLx* DFF*_ASAP7_75t_*L

# The outline is derived from the synthesized area until it is frozen here
# as "WIDTH HEIGHT" of the core in um.
CORE_SIZE ?=
ifneq ($(strip $(CORE_SIZE)),)
export CORE_SIZE
endif

SETTINGS = $(THREADS) $(VT_FLAVOURS) $(CORE_SIZE) $(DONT_USE) $(TOOL_SETTINGS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan power scan global detail pictures clean-flow FORCE
all: detail pictures

synth:     $(NETLIST)
floorplan: $(FLOW)/2_floorplan.odb
power:     $(FLOW)/3_power.odb
scan:      $(FLOW)/4_scan.odb
global:    $(FLOW)/5_global.odb
detail:    $(FLOW)/6_detail.odb
pictures:  runs/ecf_tile_layout.png runs/ecf_tile_density.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or the settings change,
# not their dates. Each stamp holds the inputs' sums and is rewritten only
# when these differ.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(SETTINGS)"; } > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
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

$(FLOW)/1_synth.stamp: $(RTL) $(FUNC_SDC) flow/cells.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(NETLIST): $(FLOW)/1_synth.stamp
	$(call run,synth,$(SYNTHESIZE) $@ $(FUNC_SDC) $(REPORTS) $(RTL))
	$(call run,cells,$(LAYOUT) flow/cells.tcl)
	@cat $(REPORTS)/cells_by_unit.txt

# ----------------------------------------------------------------------------
# Floorplan, grid and scan
# ----------------------------------------------------------------------------

$(FLOW)/2_floorplan.stamp: $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@grep -E "^(floorplan|table row|pins):" $(LOGS)/floorplan.log

$(FLOW)/3_power.stamp: $(FLOW)/2_floorplan.odb flow/power.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/3_power.odb: $(FLOW)/3_power.stamp
	$(call run,power,$(LAYOUT) flow/power.tcl)

$(FLOW)/4_scan.stamp: $(FLOW)/3_power.odb flow/scan.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/4_scan.odb: $(FLOW)/4_scan.stamp
	$(call run,scan,$(LAYOUT) flow/scan.tcl)
	@grep "^scan:" $(LOGS)/scan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(FLOW)/5_global.stamp: $(FLOW)/4_scan.odb flow/place_global.tcl flow/stitch.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/5_global.odb: $(FLOW)/5_global.stamp
	$(call run,global,$(LAYOUT) flow/place_global.tcl)
	@grep "^stitch:" $(LOGS)/global.log

$(FLOW)/6_detail.stamp: $(FLOW)/5_global.odb flow/place_detail.tcl flow/report.tcl $(FLOW_SETUP) FORCE
	$(stamp)

$(FLOW)/6_detail.odb: $(FLOW)/6_detail.stamp
	$(call run,detail,$(LAYOUT) flow/place_detail.tcl)
	@cat $(REPORTS)/timing_summary.txt $(REPORTS)/pass_distance.txt $(REPORTS)/flavours.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(FLOW)/pictures.stamp: $(FLOW)/6_detail.odb flow/picture.tcl FORCE
	$(stamp)

runs/ecf_tile_layout.png runs/ecf_tile_density.png &: $(FLOW)/pictures.stamp
	@mkdir -p runs
	$(call run,pictures,PICTURE_DEF=$(FLOW)/6_detail.def \
	  PICTURE_LAYOUT=runs/ecf_tile_layout.png PICTURE_DENSITY=runs/ecf_tile_density.png \
	  $(PICTURE) flow/picture.tcl)

clean-flow:
	rm -rf $(FLOW)
