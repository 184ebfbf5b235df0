# ============================================================================
# power_estimate.mk  Power estimate of release 2.0's gated netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A layout of release 2.0 is estimated against release 1.4's layout of the
# same revision and grade. Both synthesized netlists run the workload at the
# layout's period, and release 1.4's layout gives each register's leaf clock.
ESTIMATE_REVISIONS := v2 fast-v2 pileup-v2 fast-pileup-v2
ESTIMATE_DIR       := build/power_estimate/$(REVISION)
ESTIMATE_THREADS   := 4
ESTIMATE_PILEUP    := $(filter pileup-v2 fast-pileup-v2,$(REVISION))
ESTIMATE_GATED     := $(if $(ESTIMATE_PILEUP),$(PILEUP_V2),$(V2))
ESTIMATE_UNGATED   := $(if $(ESTIMATE_PILEUP),$(PILEUP_ECO2),$(ECO2))
ESTIMATE_START     := $(subst -,_,$(patsubst %v2,%eco2,$(REVISION)))
ESTIMATE_NAME      := $(if $(GRADE),ecf_tile_fast-$(patsubst fast-%,%,$(REVISION)),ecf_tile-$(REVISION))
ESTIMATE_PERIOD_PS := $(if $(GRADE),$(CLK_PERIOD_PS),943)
ESTIMATE_PERIOD_NS := $(shell awk 'BEGIN { print $(ESTIMATE_PERIOD_PS) / 1000 }')

# Cells' power targets in mW, the specification's section 14.6
ESTIMATE_TARGET_v2             := 16.97
ESTIMATE_TARGET_fast-v2        := 19.67
ESTIMATE_TARGET_pileup-v2      := 17.82
ESTIMATE_TARGET_fast-pileup-v2 := 20.62

ESTIMATE_LAYOUT  := build/$(ESTIMATE_START)/flow/handoff/ecf_tile.v
ESTIMATE_SIGNOFF := build/signoff/ecf_tile_$(ESTIMATE_START)
ESTIMATE_TABLE   := $(ESTIMATE_DIR)/group_table.txt
ESTIMATE_FAULT   := $(ESTIMATE_DIR)/fault

estimate_bench  = $(1)/source/rtl/ecf_pkg.sv $(addprefix $(1)/source/tb/,ecf_ref_pkg.sv ecf_gate_check_pkg.sv ecf_tile_tb.sv)
ESTIMATE_INPUTS = $(ESTIMATE_GATED)/flow/1_synth.v $(ESTIMATE_UNGATED)/flow/1_synth.v \
                  $(call estimate_bench,$(ESTIMATE_GATED)) $(call estimate_bench,$(ESTIMATE_UNGATED)) \
                  $(VIEWS) $(MACRO_MODELS) $(CELL_MODELS) $(ESTIMATE_LAYOUT) \
                  $(ESTIMATE_SIGNOFF)/power/instances.tsv $(ESTIMATE_SIGNOFF)/report.json

# $(call estimate_power,NETLIST,VCD,DIR) reads a netlist with the TT views
# and the dump, and writes its instance table and gates' activity to DIR
estimate_power = CLK_PERIOD_PS=$(ESTIMATE_PERIOD_PS) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
                 ESTIMATE_MACRO_VIEWS="$(VIEWS)" ESTIMATE_NETLIST=$(1) ESTIMATE_VCD=$(2) \
                 ESTIMATE_SCOPE=ecf_tile_tb/dut ESTIMATE_TABLE=$(3)/instances.tsv \
                 ESTIMATE_GATES=$(3)/gates.tsv $(LAYOUT) flow/power_estimate.tcl

# $(call estimate_netlist,KIND,SOURCE) runs the workload on the netlist of
# SOURCE and estimates its power in ESTIMATE_DIR/KIND. The kit models only
# its RVT cells, so the simulation reads a copy that names the RVT twin of
# every cell, and the power is read on the netlist itself. The dump (about
# 0.6 GB) is removed once read.
define estimate_netlist
@rm -rf $(ESTIMATE_DIR)/$(1)
@mkdir -p $(ESTIMATE_DIR)/$(1)
@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(2)/flow/1_synth.v > $(ESTIMATE_DIR)/$(1)/netlist_rvt.v
@printf "%s\n" $(call estimate_bench,$(2)) $(ESTIMATE_DIR)/$(1)/netlist_rvt.v $(MACRO_MODELS) $(CELL_MODELS) \
  > $(ESTIMATE_DIR)/$(1)/files.f
@echo "power-estimate: workload on $(2)/flow/1_synth.v at $(ESTIMATE_PERIOD_NS) ns"
@$(call simulate_dump,$(ESTIMATE_DIR)/$(1)/files.f,ecf_tile_tb,+test=workload +period_ns=$(ESTIMATE_PERIOD_NS),$(ESTIMATE_DIR)/$(1)/workload.vcd) \
  > $(ESTIMATE_DIR)/$(1)/workload.log 2>&1 && grep -q "^BENCH PASS" $(ESTIMATE_DIR)/$(1)/workload.log || \
  { tail -20 $(ESTIMATE_DIR)/$(1)/workload.log; echo "power-estimate: the workload failed, see $(ESTIMATE_DIR)/$(1)/workload.log"; exit 1; }
@$(call estimate_power,$(2)/flow/1_synth.v,$(ESTIMATE_DIR)/$(1)/workload.vcd,$(ESTIMATE_DIR)/$(1)) \
  > $(ESTIMATE_DIR)/$(1)/power.log 2>&1 || \
  { tail -20 $(ESTIMATE_DIR)/$(1)/power.log; echo "power-estimate: no power read, see $(ESTIMATE_DIR)/$(1)/power.log"; exit 1; }
@grep "^PASS" $(ESTIMATE_DIR)/$(1)/power.log | sed "s/^/power-estimate: $(1): /"
@rm -f $(ESTIMATE_DIR)/$(1)/workload.vcd
endef

# ----------------------------------------------------------------------------
# Estimate of one layout
# ----------------------------------------------------------------------------

# Reads the existing netlists, benches and release 1.4's sign-off run, and
# builds nothing
.PHONY: power-estimate power-estimates
power-estimate:
	@test -n "$(filter $(REVISION),$(ESTIMATE_REVISIONS))" || \
	  { echo "power-estimate: REVISION is one of $(ESTIMATE_REVISIONS), not $(REVISION)"; exit 1; }
	@for input in $(ESTIMATE_INPUTS); do \
	  test -f $$input || { echo "power-estimate: $$input is missing"; missing=1; }; \
	done; \
	exit $${missing:-0}
	$(call estimate_netlist,gated,$(ESTIMATE_GATED))
	$(call estimate_netlist,ungated,$(ESTIMATE_UNGATED))
	python3 flow/power_estimate.py --name $(ESTIMATE_NAME) \
	  --gated $(ESTIMATE_DIR)/gated/instances.tsv $(ESTIMATE_GATED)/flow/1_synth.v $(ESTIMATE_DIR)/gated/gates.tsv \
	  --ungated $(ESTIMATE_DIR)/ungated/instances.tsv $(ESTIMATE_UNGATED)/flow/1_synth.v \
	  --layout $(ESTIMATE_SIGNOFF)/power/instances.tsv $(ESTIMATE_LAYOUT) $(ESTIMATE_SIGNOFF)/report.json \
	  --macros-mw $(MACRO_POWER_MW) --target-mw $(ESTIMATE_TARGET_$(REVISION)) --out $(ESTIMATE_TABLE)
	@cat $(ESTIMATE_TABLE)

# The four layouts in turn, each failing on its own
power-estimates:
	@mkdir -p build/power_estimate
	@status=0; \
	for revision in $(ESTIMATE_REVISIONS); do \
	  $(CI_MAKE) REVISION=$$revision power-estimate > build/power_estimate/$$revision.log 2>&1 || \
	    { tail -20 build/power_estimate/$$revision.log; status=1; }; \
	  grep -E "^(REACHED|SHORT) " build/power_estimate/$$revision.log | sed "s/^/$$revision: /"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------

# On the last estimate of the revision: the gated netlist read with no dump,
# and with a dump that holds the clock alone, must fail on its activity, and
# the group table must fail on a gate whose activity row is missing.
ESTIMATE_QUEUE_GATE := u_store.u_queue_gate.u_icg

.PHONY: power-estimate-fault
power-estimate-fault:
	@test -f $(ESTIMATE_TABLE) || { echo "power-estimate-fault: no $(ESTIMATE_TABLE), run make power-estimate first"; exit 1; }
	@rm -rf $(ESTIMATE_FAULT)
	@mkdir -p $(ESTIMATE_FAULT)/missing $(ESTIMATE_FAULT)/clock $(ESTIMATE_FAULT)/gate
	@if $(call estimate_power,$(ESTIMATE_GATED)/flow/1_synth.v,$(ESTIMATE_FAULT)/missing/workload.vcd,$(ESTIMATE_FAULT)/missing) \
	  > $(ESTIMATE_FAULT)/missing.log 2>&1; then \
	  echo "power-estimate-fault: the estimate passed without a dump"; exit 1; \
	fi
	@printf '%s\n' '$$timescale 1ps $$end' '$$scope module ecf_tile_tb $$end' '$$scope module dut $$end' \
	  '$$var wire 1 ! clk $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' \
	  '#0' '0!' '#$(ESTIMATE_PERIOD_PS)' '1!' > $(ESTIMATE_FAULT)/clock/workload.vcd
	@if $(call estimate_power,$(ESTIMATE_GATED)/flow/1_synth.v,$(ESTIMATE_FAULT)/clock/workload.vcd,$(ESTIMATE_FAULT)/clock) \
	  > $(ESTIMATE_FAULT)/clock.log 2>&1; then \
	  echo "power-estimate-fault: the estimate passed on a dump of the clock alone"; exit 1; \
	fi
	@awk -F '\t' '$$1 != "$(ESTIMATE_QUEUE_GATE)"' $(ESTIMATE_DIR)/gated/gates.tsv > $(ESTIMATE_FAULT)/gate/gates.tsv
	@if python3 flow/power_estimate.py --name $(ESTIMATE_NAME) \
	  --gated $(ESTIMATE_DIR)/gated/instances.tsv $(ESTIMATE_GATED)/flow/1_synth.v $(ESTIMATE_FAULT)/gate/gates.tsv \
	  --ungated $(ESTIMATE_DIR)/ungated/instances.tsv $(ESTIMATE_UNGATED)/flow/1_synth.v \
	  --layout $(ESTIMATE_SIGNOFF)/power/instances.tsv $(ESTIMATE_LAYOUT) $(ESTIMATE_SIGNOFF)/report.json \
	  --macros-mw $(MACRO_POWER_MW) --target-mw $(ESTIMATE_TARGET_$(REVISION)) > $(ESTIMATE_FAULT)/gate.log 2>&1; then \
	  echo "power-estimate-fault: the group table passed without the queue gate's activity"; exit 1; \
	fi
	@for expected in "missing.log:activity: no dump in" "clock.log:activity: .* first without" \
	  "gate.log:no activity for $(ESTIMATE_QUEUE_GATE)"; do \
	  log=$(ESTIMATE_FAULT)/$${expected%%:*}; \
	  grep -q "^FAIL .*$${expected#*:}" $$log || \
	  { tail -5 $$log; echo "power-estimate-fault: no failure for '$${expected#*:}' in $$log"; exit 1; }; \
	done
	@grep -h "^FAIL" $(ESTIMATE_FAULT)/missing.log $(ESTIMATE_FAULT)/clock.log $(ESTIMATE_FAULT)/gate.log | \
	  cut -c1-160 | sed "s/^/power-estimate-fault caught: /"
