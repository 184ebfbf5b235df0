# ============================================================================
# checks.mk  Own checks of the placed design and the CI sequence
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

CI            := $(patsubst %/flow,%,$(FLOW))/ci
CHECKS        := $(CI)/checks
FAULTS        := $(CI)/faults
CHECK_DEF     ?= $(FLOW)/5_global.def
CHECK_NETLIST ?= $(NETLIST)

# Sign-off groups that CI runs on every landing
SIGNOFF_ONLY  ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS  ?= $(THREADS)

# $(call own_check,NAME,COMMAND) keeps the whole log and prints the items
define own_check
@mkdir -p $(CHECKS)
@if $(2) > $(CHECKS)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
grep -E "^(PASS|FAIL|NOTE|floorplan check)|^[A-Z]+ +[0-9]+ cells" $(CHECKS)/$(1).log; \
if [ $$status -ne 0 ]; then echo "$(1): failed with $$status, see $(CHECKS)/$(1).log"; fi; \
exit $$status
endef

floorplan_check = CHECK_DEF=$(1) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
                  $(LAYOUT) checks/floorplan.tcl
slvt_check      = SLVT_INPUT=$(1) $(LAYOUT) checks/slvt_share.tcl

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# These read what the flow left and build nothing, so that a fault can
# damage their input in place.
.PHONY: check-floorplan check-slvt check-faults
check-floorplan:
	$(call own_check,floorplan,$(call floorplan_check,$(CHECK_DEF)))

check-slvt:
	$(call own_check,slvt,$(call slvt_check,$(CHECK_DEF)))

# The spare ties and flops of the routed layout, and the release 1.2 gate on
# d2_pass tried in memory on its nearest spare AND2 and timed. In release
# 2.0 the survey traces the kept clock leaf of the spare flops beside the
# register bank to the clk port instead, since its RTL holds that gate.
# Before routing (SURVEY_STAGE=7_cts) the wires are estimated from placement.
SPARE_FLOW        ?= $(FLOW)
SURVEY_STAGE      ?= 11_eco
SURVEY_PARASITICS ?= $(if $(filter 9_route 10_size 11_eco,$(SURVEY_STAGE)),extracted,placement)
spare_survey       = FLOW_DIR=$(1) SURVEY_STAGE=$(SURVEY_STAGE) SURVEY_PARASITICS=$(SURVEY_PARASITICS) \
                     $(if $(V2_REVISION),SPARE_CLOCK_UNIT=$(SPARE_CLOCK_UNIT) SURVEY_ERROR_GATE=rtl) \
                     $(LAYOUT) checks/spare_survey.tcl

.PHONY: check-spares spare-leaf-fault
check-spares:
	$(call own_check,spares,$(call spare_survey,$(SPARE_FLOW)))

# A copy of the layout at SURVEY_STAGE whose kept leaf hangs below the
# register bank's gate must fail the survey's trace of that leaf, which
# passes on the layout itself
SPARE_LEAF_FAULT := $(CI)/spare_leaf_fault
SPARE_LEAF_GATE   = $(SPARE_CLOCK_UNIT).u_bank_gate.u_icg

spare-leaf-fault:
	@test -n "$(V2_REVISION)" || { echo "spare-leaf-fault: REVISION=$(REVISION) keeps no spare clock leaf"; exit 1; }
	@test -f $(SPARE_FLOW)/$(SURVEY_STAGE).odb || { echo "spare-leaf-fault: no $(SPARE_FLOW)/$(SURVEY_STAGE).odb"; exit 1; }
	@rm -rf $(SPARE_LEAF_FAULT)
	@mkdir -p $(SPARE_LEAF_FAULT)
	@FAULT_IN=$(SPARE_FLOW) FAULT_OUT=$(SPARE_LEAF_FAULT)/flow FAULT_STAGE=$(SURVEY_STAGE) FAULT_GATE=$(SPARE_LEAF_GATE) \
	  $(LAYOUT) checks/faults/spare_leaf.tcl > $(SPARE_LEAF_FAULT)/damage.log 2>&1 || \
	  { tail -20 $(SPARE_LEAF_FAULT)/damage.log; echo "spare-leaf-fault: no damaged copy"; exit 1; }
	@grep "^fault:" $(SPARE_LEAF_FAULT)/damage.log
	@$(call spare_survey,$(SPARE_FLOW)) > $(SPARE_LEAF_FAULT)/clean.log 2>&1 || true
	@flop=$$(sed -n "s/^fault: [^ ]* of \([^:]*\):.*/\1/p" $(SPARE_LEAF_FAULT)/damage.log); \
	grep -q "^PASS  spare clock trace of $$flop:" $(SPARE_LEAF_FAULT)/clean.log || \
	  { grep -E "^(PASS|FAIL)" $(SPARE_LEAF_FAULT)/clean.log; tail -5 $(SPARE_LEAF_FAULT)/clean.log; \
	    echo "spare-leaf-fault: the trace of $$flop does not pass on $(SPARE_FLOW)/$(SURVEY_STAGE).odb"; exit 1; }; \
	grep "^PASS  spare clock trace of $$flop:" $(SPARE_LEAF_FAULT)/clean.log | sed "s/^/spare-leaf-fault clean: /"; \
	if $(call spare_survey,$(SPARE_LEAF_FAULT)/flow) > $(SPARE_LEAF_FAULT)/damaged.log 2>&1; then \
	  echo "spare-leaf-fault: the survey passed a leaf behind $(SPARE_LEAF_GATE)"; exit 1; \
	fi; \
	grep -q "^FAIL  spare clock trace of $$flop: .* clock gate $(SPARE_LEAF_GATE) " $(SPARE_LEAF_FAULT)/damaged.log || \
	  { grep -E "^(PASS|FAIL)" $(SPARE_LEAF_FAULT)/damaged.log; tail -5 $(SPARE_LEAF_FAULT)/damaged.log; \
	    echo "spare-leaf-fault: the trace of $$flop did not fail on $(SPARE_LEAF_GATE)"; exit 1; }; \
	grep "^FAIL" $(SPARE_LEAF_FAULT)/damaged.log | sed "s/^/spare-leaf-fault caught: /"

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

SCAN_DIR    := $(CI)/scan
SCAN_STAGES := 6_detail 7_cts 8_grt 9_route 10_fill 11_eco
RESET_DIR   := $(CI)/reset

# The kit's cell models are read where they lie. They cover the RVT cells
# only, and the netlist for the shift names the RVT twin of every cell.
CELL_MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS       = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CLOCK_GATE_MODEL  = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS     := $(sort $(wildcard rtl/macros/*.sv))

# The shift runs on the newest database of detailed placement or later,
# unless SCAN_DB names another.
SCAN_FOUND := $(wildcard $(SCAN_STAGES:%=$(FLOW)/%.odb))
SCAN_DB    ?= $(if $(SCAN_FOUND),$(firstword $(shell ls -t $(SCAN_FOUND))))

# $(call scan_netlist,DB,DIR) writes the netlist of DB and its traced chains
scan_netlist = SCAN_DB=$(1) SCAN_NETLIST=$(2)/ecf_tile.v SCAN_CHAINS=$(2)/chains.txt \
               SCAN_ORDER=$(2)/order.txt $(LAYOUT) checks/scan_netlist.tcl
scan_files   = tb/ecf_tile_scan_tb.sv $(1) $(MACRO_MODELS) $(CELL_MODELS)
scan_shift   = $(call simulate,$(1),ecf_tile_scan_tb,+chains=$(2))
reset_files  = tb/ecf_tile_reset_tb.sv $(1) $(MACRO_MODELS) $(CLOCK_GATE_MODEL)
reset_run    = $(call simulate,$(1),ecf_tile_reset_tb,+first=$(2))

.PHONY: check-scan check-reset
check-scan:
	@test -n "$(SCAN_DB)" || { echo "check-scan: no database of $(firstword $(SCAN_STAGES)) or later in $(FLOW)"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: chains of $(SCAN_DB)"
	$(call own_check,scan_trace,$(call scan_netlist,$(SCAN_DB),$(SCAN_DIR)))
	@printf "%s\n" $(call scan_files,$(SCAN_DIR)/ecf_tile.v) > $(SCAN_DIR)/files.f
	@date +%s > $(SCAN_DIR)/start
	$(call own_check,scan_shift,$(call scan_shift,$(SCAN_DIR)/files.f,$(SCAN_DIR)/chains.txt))
	@echo "check-scan: shift simulation $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/start) )) s"
	@echo $(SCAN_DB) > $(SCAN_DIR)/passed

check-reset:
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)
	@printf "%s\n" $(call reset_files,$(RTL)) > $(RESET_DIR)/files.f
	$(call own_check,reset_both,$(call reset_run,$(RESET_DIR)/files.f,both))
	$(call own_check,reset_core,$(call reset_run,$(RESET_DIR)/files.f,core))
	$(call own_check,reset_register,$(call reset_run,$(RESET_DIR)/files.f,register))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# $(call fault,NAME,CHECK,ITEM) damages a copy of the DEF with
# checks/faults/NAME.tcl. ITEM must pass on the DEF and fail on the copy.
define fault
@FAULT_IN=$(CHECK_DEF) FAULT_OUT=$(FAULTS)/$(1).def $(LAYOUT) checks/faults/$(1).tcl \
  > $(FAULTS)/$(1).damage.log 2>&1 || { tail -20 $(FAULTS)/$(1).damage.log; echo "fault $(1): no damaged copy"; exit 1; }
@grep -q "^PASS  $(3)" $(FAULTS)/$(2).clean.log || { echo "fault $(1): '$(3)' does not pass on $(CHECK_DEF)"; exit 1; }
@if $(call $(2)_check,$(FAULTS)/$(1).def) > $(FAULTS)/$(1).log 2>&1; then \
  echo "fault $(1): the $(2) check passed the damaged copy"; exit 1; \
fi
@grep -q "^FAIL  $(3)" $(FAULTS)/$(1).log || { tail -20 $(FAULTS)/$(1).log; echo "fault $(1): '$(3)' did not fail"; exit 1; }
@grep "^FAIL  $(3)" $(FAULTS)/$(1).log | sed "s/^/fault $(1) caught: /"
endef

check-faults:
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)
	@$(call floorplan_check,$(CHECK_DEF)) > $(FAULTS)/floorplan.clean.log 2>&1 || true
	@$(call slvt_check,$(CHECK_DEF)) > $(FAULTS)/slvt.clean.log 2>&1 || true
	$(call fault,pin_edge,floorplan,pins west)
	$(call fault,table_turn,floorplan,row upper)
	$(call fault,plain_flop,floorplan,scan flops)
	$(call fault,slvt_cells,slvt,SLVT share)
	$(call fault,spare_cluster,floorplan,spares)
	$(call fault,spare_flop,floorplan,chains)
	$(call fault,spare_kind,floorplan,free reach core)
	@if MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M8 $(call floorplan_check,$(CHECK_DEF)) > $(FAULTS)/layer_m8.log 2>&1; then \
	  echo "fault layer_m8: the floorplan check passed signal routing up to M8"; exit 1; \
	fi
	@grep "^FAIL  signal layers .*environment" $(FAULTS)/layer_m8.log | sed "s/^/fault layer_m8 caught: /"
	@if SLVT_TOP=slvt_over $(call slvt_check,tests/cases/slvt_over.v) > $(FAULTS)/slvt_over.log 2>&1; then \
	  echo "fault slvt_over: the slvt check passed tests/cases/slvt_over.v"; exit 1; \
	fi
	@grep "^FAIL  SLVT share" $(FAULTS)/slvt_over.log | sed "s/^/fault slvt_over caught: /"

# A copy of the last shifted database in which one flop of chain
# SCAN_FAULT_CHAIN takes its scan input from logic. The trace of the copy
# must fail on that chain, and so must its shift against the intact chains,
# while every other chain still shifts. In a second copy a spare flop takes
# the data and clock of its neighbour and stays off the chains, which must
# fail the trace's chains item and no chain.
SCAN_FAULT       := $(CI)/scan_fault
SCAN_FAULT_CHAIN := 3

.PHONY: check-scan-fault check-reset-fault
check-scan-fault:
	@test -f $(SCAN_DIR)/passed || { echo "check-scan-fault: no passing shift in $(SCAN_DIR), run make check-scan first"; exit 1; }
	@rm -rf $(SCAN_FAULT)
	@mkdir -p $(SCAN_FAULT)
	@FAULT_IN=$$(cat $(SCAN_DIR)/passed) FAULT_OUT=$(SCAN_FAULT)/broken.odb FAULT_ORDER=$(SCAN_DIR)/order.txt \
	  FAULT_CHAIN=$(SCAN_FAULT_CHAIN) $(LAYOUT) checks/faults/scan_break.tcl > $(SCAN_FAULT)/damage.log 2>&1 || \
	  { tail -20 $(SCAN_FAULT)/damage.log; echo "check-scan-fault: no damaged copy"; exit 1; }
	@grep "^fault:" $(SCAN_FAULT)/damage.log
	@if $(call scan_netlist,$(SCAN_FAULT)/broken.odb,$(SCAN_FAULT)) > $(SCAN_FAULT)/trace.log 2>&1; then \
	  echo "check-scan-fault: the trace passed the broken chain"; exit 1; \
	fi
	@grep -q "^FAIL  chain $(SCAN_FAULT_CHAIN) " $(SCAN_FAULT)/trace.log || \
	  { tail -20 $(SCAN_FAULT)/trace.log; echo "check-scan-fault: the trace did not fail on chain $(SCAN_FAULT_CHAIN)"; exit 1; }
	@grep "^FAIL" $(SCAN_FAULT)/trace.log | sed "s/^/check-scan-fault caught by the trace: /"
	@printf "%s\n" $(call scan_files,$(SCAN_FAULT)/ecf_tile.v) > $(SCAN_FAULT)/files.f
	@if $(call scan_shift,$(SCAN_FAULT)/files.f,$(SCAN_DIR)/chains.txt) > $(SCAN_FAULT)/shift.log 2>&1; then \
	  echo "check-scan-fault: the shift passed the broken chain"; exit 1; \
	fi
	@test "$$(grep -c '^PASS  shift' $(SCAN_FAULT)/shift.log)" -eq "$$(( $$(wc -l < $(SCAN_DIR)/chains.txt) - 1 ))" && \
	  grep -q "^FAIL  shift $(SCAN_FAULT_CHAIN) " $(SCAN_FAULT)/shift.log || \
	  { tail -20 $(SCAN_FAULT)/shift.log; echo "check-scan-fault: the shift did not fail on chain $(SCAN_FAULT_CHAIN) alone"; exit 1; }
	@grep "^FAIL" $(SCAN_FAULT)/shift.log | sed "s/^/check-scan-fault caught by the shift: /"
	@mkdir -p $(SCAN_FAULT)/spare_flop
	@FAULT_IN=$$(cat $(SCAN_DIR)/passed) FAULT_OUT=$(SCAN_FAULT)/spare_flop.odb $(LAYOUT) checks/faults/spare_flop.tcl \
	  > $(SCAN_FAULT)/spare_flop/damage.log 2>&1 || \
	  { tail -20 $(SCAN_FAULT)/spare_flop/damage.log; echo "check-scan-fault: no copy with a taken spare flop"; exit 1; }
	@grep "^fault:" $(SCAN_FAULT)/spare_flop/damage.log
	@if $(call scan_netlist,$(SCAN_FAULT)/spare_flop.odb,$(SCAN_FAULT)/spare_flop) > $(SCAN_FAULT)/spare_flop/trace.log 2>&1; then \
	  echo "check-scan-fault: the trace passed a taken spare flop off the chains"; exit 1; \
	fi
	@grep -q "^FAIL  chains " $(SCAN_FAULT)/spare_flop/trace.log && ! grep -q "^FAIL  chain [0-9]" $(SCAN_FAULT)/spare_flop/trace.log || \
	  { tail -20 $(SCAN_FAULT)/spare_flop/trace.log; echo "check-scan-fault: the trace did not fail on the chains item alone"; exit 1; }
	@grep "^FAIL" $(SCAN_FAULT)/spare_flop/trace.log | sed "s/^/check-scan-fault caught by the trace: /"

# A copy of the RTL in which the result queue's output valid loses its
# reset must fail the reset check on result_valid.
RESET_FAULT := $(CI)/reset_fault

check-reset-fault:
	@rm -rf $(RESET_FAULT)
	@mkdir -p $(RESET_FAULT)
	@sed "/out_valid_q <= 1'b0;/d" rtl/ecf_result.sv > $(RESET_FAULT)/ecf_result.sv
	@! cmp -s rtl/ecf_result.sv $(RESET_FAULT)/ecf_result.sv || \
	  { echo "check-reset-fault: rtl/ecf_result.sv has no reset of out_valid_q to remove"; exit 1; }
	@printf "%s\n" $(call reset_files,$(patsubst rtl/ecf_result.sv,$(RESET_FAULT)/ecf_result.sv,$(RTL))) > $(RESET_FAULT)/files.f
	@if $(call reset_run,$(RESET_FAULT)/files.f,both) > $(RESET_FAULT)/reset.log 2>&1; then \
	  echo "check-reset-fault: the reset check passed a result_valid without reset"; exit 1; \
	fi
	@grep -q "^FAIL .*result_valid unknown" $(RESET_FAULT)/reset.log || \
	  { tail -20 $(RESET_FAULT)/reset.log; echo "check-reset-fault: result_valid was not found unknown"; exit 1; }
	@grep "^FAIL" $(RESET_FAULT)/reset.log | sed "s/^/check-reset-fault caught: /"

# The metal change's check of joins must find the net of the case whose
# resistors leave a pin out
.PHONY: spef-opens-fault
spef-opens-fault:
	@mkdir -p $(CI)
	@if python3 flow/spef_opens.py tests/cases/spef_open.spef > $(CI)/spef_opens_fault.log 2>&1; then \
	  cat $(CI)/spef_opens_fault.log; echo "spef-opens-fault: the check passed a net with a pin left out"; exit 1; \
	fi
	@grep -q "1 with a pin left unjoined: split$$" $(CI)/spef_opens_fault.log || \
	  { cat $(CI)/spef_opens_fault.log; echo "spef-opens-fault: the split net was not found"; exit 1; }
	@sed "s/^/spef-opens-fault caught: /" $(CI)/spef_opens_fault.log

# The sign-off faults run in a copy of the project and its build, where
# each damages the DEF in place: make damage-NAME DAMAGE_DEF=FILE.
damage-%:
	@test -n "$(DAMAGE_DEF)" || { echo "damage-$*: give DAMAGE_DEF, the DEF to damage in place"; exit 1; }
	FAULT_IN=$(DAMAGE_DEF) FAULT_OUT=$(DAMAGE_DEF) $(LAYOUT) checks/faults/$*.tcl > $(DAMAGE_DEF).$*.log 2>&1

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------

# The floorplan, SLVT and scan checks and the spare survey read the final
# database. Every check runs even when an earlier one fails, and any
# failure fails the target.
FINAL_STAGE    ?= 11_eco
SIGNOFF_CHECKS := floorplan slvt scan reset spares

.PHONY: signoff-checks
signoff-checks: $(FLOW)/$(FINAL_STAGE).odb
	@mkdir -p $(CI)
	@: > $(CI)/signoff_checks.txt
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) check-$$check CHECK_DEF=$(FLOW)/$(FINAL_STAGE).def SCAN_DB=$(FLOW)/$(FINAL_STAGE).odb; then \
	    result=passed; \
	  else \
	    result=failed; failed=1; \
	  fi; \
	  printf "%-12s %-8s %5d s\n" $$check $$result $$(( $$(date +%s) - start )) >> $(CI)/signoff_checks.txt; \
	done; \
	echo; cat $(CI)/signoff_checks.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# $(call verdict,LOG) passes a sign-off run whose last line is PASS or PARTIAL
verdict = awk '/^(FAIL|ERROR) /{shown = 1; print; next} /^ /{if (shown) print; next} {shown = 0}' $(1); \
          tail -1 $(1); tail -1 $(1) | grep -qE "^SIGNOFF (PASS|PARTIAL) "

.PHONY: ci ci-tools ci-model ci-signoff ci-pileup ci-eco1 ci-eco2 ci-v2 ci-reset ci-flow ci-equivalence ci-early ci-floorplan ci-slvt ci-scan ci-faults ci-fast ci-fast-pileup tag-enable-fault reset-edge-fault
ci-tools: tools-present

ci-model:
	python3 -m unittest discover -s model -t .

ci-signoff:
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_ONLY) --out $(CI)/signoff > $(CI)/signoff.log 2>&1 || true
	@$(call verdict,$(CI)/signoff.log)

ci-reset: check-reset

# The pileup revision's sources and bench, from the patched copy
ci-pileup: pileup-source
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile_pileup.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI)/pileup > $(CI)/pileup.log 2>&1 || true
	@$(call verdict,$(CI)/pileup.log)

# The release 1.2 change: the lock, design and bench groups of both metal
# change configurations, on the patched copy of the RTL and bench, then the
# bench's test of the change on the unchanged RTL, which must fail
ci-eco1: eco1-source
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI)/eco1 > $(CI)/eco1.log 2>&1 || true
	@$(call verdict,$(CI)/eco1.log)
	signoff run signoff/ecf_tile_fast_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI)/fast_eco1 > $(CI)/fast_eco1.log 2>&1 || true
	@$(call verdict,$(CI)/fast_eco1.log)
	@$(CI_MAKE) error-pass-fault

# The bench's error_pass test, from the patched bench, must pass on the
# changed RTL and fail on the frozen one, where malformed jets under their
# threshold still pass.
ERROR_PASS_FAULT := $(FAULTS)/error_pass
ECO1_TB          := $(addprefix $(ECO1)/source/tb/,ecf_ref_pkg.sv ecf_gate_check_pkg.sv ecf_tile_tb.sv)
bench_files       = $(1)/ecf_pkg.sv $(filter-out $(1)/ecf_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
                    $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(ECO1_TB)

.PHONY: error-pass-fault
error-pass-fault: eco1-source
	@rm -rf $(ERROR_PASS_FAULT)
	@mkdir -p $(ERROR_PASS_FAULT)
	@printf "%s\n" $(call bench_files,$(ECO1)/source/rtl) > $(ERROR_PASS_FAULT)/changed.f
	@printf "%s\n" $(call bench_files,rtl) > $(ERROR_PASS_FAULT)/frozen.f
	@$(call simulate,$(ERROR_PASS_FAULT)/changed.f,ecf_tile_tb,+test=error_pass) > $(ERROR_PASS_FAULT)/changed.log 2>&1 || \
	  { tail -20 $(ERROR_PASS_FAULT)/changed.log; echo "error-pass-fault: the changed RTL did not run"; exit 1; }
	@grep -q "^BENCH PASS" $(ERROR_PASS_FAULT)/changed.log || \
	  { grep -E "^(ERROR|BENCH)" $(ERROR_PASS_FAULT)/changed.log | head -20; echo "error-pass-fault: the changed RTL failed the test"; exit 1; }
	@$(call simulate,$(ERROR_PASS_FAULT)/frozen.f,ecf_tile_tb,+test=error_pass) > $(ERROR_PASS_FAULT)/frozen.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(ERROR_PASS_FAULT)/frozen.log; then \
	  echo "error-pass-fault: the test passed the frozen RTL"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(ERROR_PASS_FAULT)/frozen.log || \
	  { tail -20 $(ERROR_PASS_FAULT)/frozen.log; echo "error-pass-fault: the frozen RTL's run did not end"; exit 1; }
	@grep -q "with error set, expected" $(ERROR_PASS_FAULT)/frozen.log || \
	  { grep -E "^(ERROR|BENCH)" $(ERROR_PASS_FAULT)/frozen.log | head -20; echo "error-pass-fault: no error jet was seen to pass"; exit 1; }
	@echo "error-pass-fault caught: $$(grep -c 'with error set, expected' $(ERROR_PASS_FAULT)/frozen.log) error jets passed on the frozen RTL, $$(grep '^BENCH FAIL' $(ERROR_PASS_FAULT)/frozen.log)"

# ----------------------------------------------------------------------------
# Release 1.4 change
# ----------------------------------------------------------------------------

# The lock, design and bench groups of the four tag-enable configurations,
# side by side on the patched copies, then the bench's control test on each
# revision's RTL without the change, which must fail
ci-eco2: eco2-source pileup-eco2-source
	@mkdir -p $(CI)
	@for config in eco2 fast_eco2 pileup_eco2 fast_pileup_eco2; do \
	  signoff run signoff/ecf_tile_$$config.toml -j 2 --only lock,design,bench --out $(CI)/$$config \
	    > $(CI)/$$config.log 2>&1 & \
	done; wait
	@status=0; \
	for config in eco2 fast_eco2 pileup_eco2 fast_pileup_eco2; do \
	  echo "ci-eco2: ecf_tile_$$config"; { $(call verdict,$(CI)/$$config.log); } || status=1; \
	done; exit $$status
	@$(CI_MAKE) tag-enable-fault

# The control test, from each revision's patched bench, must pass on the
# revision's changed RTL and fail on its RTL without the change, where
# CONTROL is an unlisted address that reads 0 after the reset
TAG_ENABLE_FAULT := $(FAULTS)/tag_enable
tag_enable_tb     = $(addprefix $(1)/source/tb/,ecf_ref_pkg.sv ecf_gate_check_pkg.sv ecf_tile_tb.sv)
tag_enable_files  = $(1)/ecf_pkg.sv $(filter-out $(1)/ecf_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
                    $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(call tag_enable_tb,$(2))

# $(call tag_enable_run,NAME,CHANGED_RTL,UNCHANGED_RTL,PATCHED_COPY)
define tag_enable_run
@printf "%s\n" $(call tag_enable_files,$(2),$(4)) > $(TAG_ENABLE_FAULT)/$(1)_changed.f
@printf "%s\n" $(call tag_enable_files,$(3),$(4)) > $(TAG_ENABLE_FAULT)/$(1)_unchanged.f
@$(call simulate,$(TAG_ENABLE_FAULT)/$(1)_changed.f,ecf_tile_tb,+test=control) > $(TAG_ENABLE_FAULT)/$(1)_changed.log 2>&1 || \
  { tail -20 $(TAG_ENABLE_FAULT)/$(1)_changed.log; echo "tag-enable-fault: the $(1) revision's changed RTL did not run"; exit 1; }
@grep -q "^BENCH PASS" $(TAG_ENABLE_FAULT)/$(1)_changed.log || \
  { grep -E "^(ERROR|BENCH)" $(TAG_ENABLE_FAULT)/$(1)_changed.log | head -20; echo "tag-enable-fault: the $(1) revision's changed RTL failed the test"; exit 1; }
@$(call simulate,$(TAG_ENABLE_FAULT)/$(1)_unchanged.f,ecf_tile_tb,+test=control) > $(TAG_ENABLE_FAULT)/$(1)_unchanged.log 2>&1 || true
@if grep -q "^BENCH PASS" $(TAG_ENABLE_FAULT)/$(1)_unchanged.log; then \
  echo "tag-enable-fault: the test passed the $(1) revision's RTL without the change"; exit 1; \
fi
@grep -q "^BENCH FAIL" $(TAG_ENABLE_FAULT)/$(1)_unchanged.log || \
  { tail -20 $(TAG_ENABLE_FAULT)/$(1)_unchanged.log; echo "tag-enable-fault: the $(1) revision's run without the change did not end"; exit 1; }
@grep -q "CONTROL first read after the reset reads 00000000, expected 00000001" $(TAG_ENABLE_FAULT)/$(1)_unchanged.log || \
  { grep -E "^(ERROR|BENCH)" $(TAG_ENABLE_FAULT)/$(1)_unchanged.log | head -20; echo "tag-enable-fault: CONTROL was not found missing on the $(1) revision"; exit 1; }
@echo "tag-enable-fault caught on the $(1) revision: CONTROL reads 0 after the reset, $$(grep -c 'TAG_ENABLE 0)' $(TAG_ENABLE_FAULT)/$(1)_unchanged.log) of the errors shown are results that passed with TAG_ENABLE 0, $$(grep '^BENCH FAIL' $(TAG_ENABLE_FAULT)/$(1)_unchanged.log)"
endef

tag-enable-fault: eco1-source pileup-source eco2-source pileup-eco2-source
	@rm -rf $(TAG_ENABLE_FAULT)
	@mkdir -p $(TAG_ENABLE_FAULT)
	$(call tag_enable_run,base,$(ECO2)/source/rtl,$(ECO1)/source/rtl,$(ECO2))
	$(call tag_enable_run,pileup,$(PILEUP_ECO2)/source/rtl,$(PILEUP)/source/rtl,$(PILEUP_ECO2))

# ----------------------------------------------------------------------------
# Reset entry edges
# ----------------------------------------------------------------------------

# The bench's core_reset_edge and reg_reset_edge tests, from each revision's
# release 2.0 bench, must pass on its release 2.0 RTL and fail on its release
# 1.4 RTL, where a header and a waiting result are still transferred at the
# edge after the core enters reset, and reg_rdata takes a read's data at the
# edge where a register-side reset withholds its reg_ack
RESET_EDGE_FAULT := $(FAULTS)/reset_edge

# $(call reset_edge_run,NAME,MENDED_RTL,UNMENDED_RTL,PATCHED_COPY,TEST,MESSAGE)
define reset_edge_run
@printf "%s\n" $(call tag_enable_files,$(2),$(4)) > $(RESET_EDGE_FAULT)/$(1)_mended.f
@printf "%s\n" $(call tag_enable_files,$(3),$(4)) > $(RESET_EDGE_FAULT)/$(1)_unmended.f
@$(call simulate,$(RESET_EDGE_FAULT)/$(1)_mended.f,ecf_tile_tb,+test=$(5)) > $(RESET_EDGE_FAULT)/$(1)_$(5)_mended.log 2>&1 || \
  { tail -20 $(RESET_EDGE_FAULT)/$(1)_$(5)_mended.log; echo "reset-edge-fault: $(5) did not run on the $(1) revision's release 2.0 RTL"; exit 1; }
@grep -q "^BENCH PASS" $(RESET_EDGE_FAULT)/$(1)_$(5)_mended.log || \
  { grep -E "^(ERROR|BENCH)" $(RESET_EDGE_FAULT)/$(1)_$(5)_mended.log | head -20; echo "reset-edge-fault: $(5) failed on the $(1) revision's release 2.0 RTL"; exit 1; }
@$(call simulate,$(RESET_EDGE_FAULT)/$(1)_unmended.f,ecf_tile_tb,+test=$(5)) > $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log 2>&1 || true
@if grep -q "^BENCH PASS" $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log; then \
  echo "reset-edge-fault: $(5) passed the $(1) revision's release 1.4 RTL"; exit 1; \
fi
@grep -q "^BENCH FAIL" $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log || \
  { tail -20 $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log; echo "reset-edge-fault: the run of $(5) on the $(1) revision's release 1.4 RTL did not end"; exit 1; }
@grep -q "$(6)" $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log || \
  { grep -E "^(ERROR|BENCH)" $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log | head -20; echo "reset-edge-fault: $(5) did not find the fault on the $(1) revision"; exit 1; }
@echo "reset-edge-fault caught by $(5) on the $(1) revision's release 1.4 RTL: $$(grep -c '$(6)' $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log) errors shown with '$(6)', $$(grep '^BENCH FAIL' $(RESET_EDGE_FAULT)/$(1)_$(5)_unmended.log)"
endef

.PHONY: reset-edge-fault
reset-edge-fault: eco2-source pileup-eco2-source v2-source pileup-v2-source
	@rm -rf $(RESET_EDGE_FAULT)
	@mkdir -p $(RESET_EDGE_FAULT)
	$(call reset_edge_run,base,$(V2)/source/rtl,$(ECO2)/source/rtl,$(V2),core_reset_edge,transferred at clk edge 3 after rst_n fell)
	$(call reset_edge_run,base,$(V2)/source/rtl,$(ECO2)/source/rtl,$(V2),reg_reset_edge,which are its data)
	$(call reset_edge_run,pileup,$(PILEUP_V2)/source/rtl,$(PILEUP_ECO2)/source/rtl,$(PILEUP_V2),core_reset_edge,transferred at clk edge 3 after rst_n fell)
	$(call reset_edge_run,pileup,$(PILEUP_V2)/source/rtl,$(PILEUP_ECO2)/source/rtl,$(PILEUP_V2),reg_reset_edge,which are its data)

ci-flow: global

ci-equivalence: equivalence

ci-early: $(FLOW)/5_global.odb views
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile.toml -j $(SIGNOFF_JOBS) --early $(FLOW)/5_global.def --out $(CI)/early > $(CI)/early.log 2>&1 || true
	@$(call verdict,$(CI)/early.log)

ci-floorplan: $(FLOW)/5_global.odb check-floorplan

ci-slvt: $(FLOW)/5_global.odb check-slvt

# CI places no further than global placement, where the chains are stitched
ci-scan: SCAN_DB = $(FLOW)/5_global.odb
ci-scan: $(FLOW)/5_global.odb check-scan

ci-faults: $(FLOW)/5_global.odb check-faults equivalence-fault check-scan-fault check-reset-fault handoff-check-fault \
           spef-opens-fault

# A copy of the final layout whose scan_in[0] drives its first register
# through the slowest hold cell must fail the functional check that follows
# the ECO. It needs a routed layout, so CI does not run it.
ECO_FAULT := $(CI)/faults/scan_pad

.PHONY: eco-check-fault
eco-check-fault: $(FLOW)/11_eco.odb
	@rm -rf $(ECO_FAULT)
	@mkdir -p $(ECO_FAULT)
	@FAULT_IN=$(FLOW) FAULT_OUT=$(ECO_FAULT) $(LAYOUT) checks/faults/scan_pad.tcl > $(ECO_FAULT)/damage.log 2>&1 || \
	  { tail -20 $(ECO_FAULT)/damage.log; echo "eco-check-fault: no damaged copy"; exit 1; }
	@grep "^fault:" $(ECO_FAULT)/damage.log
	@if FLOW_DIR=$(ECO_FAULT) CHECK_STAGE=11_eco CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) \
	  $(LAYOUT) flow/eco_check.tcl > $(ECO_FAULT)/check.log 2>&1; then \
	  echo "eco-check-fault: the check passed the damaged copy"; exit 1; \
	fi
	@grep -q "^eco check: func misses on the final layout" $(ECO_FAULT)/check.log || \
	  { tail -20 $(ECO_FAULT)/check.log; echo "eco-check-fault: the miss was not found"; exit 1; }
	@grep "^eco check: func" $(ECO_FAULT)/check.log | sed "s/^/eco-check-fault caught: /"

# The 1.2 GHz grade: its locked limits, its flow through global placement on
# the base revision's netlist, and the early sign-off run on that placement
FAST_CI := build/fast/ci

ci-fast: views
	@mkdir -p $(FAST_CI)
	signoff run signoff/ecf_tile_fast.toml --only lock --out $(FAST_CI)/lock > $(FAST_CI)/lock.log 2>&1 || true
	@$(call verdict,$(FAST_CI)/lock.log)
	@$(CI_MAKE) REVISION=fast global
	signoff run signoff/ecf_tile_fast.toml -j $(SIGNOFF_JOBS) --early build/fast/flow/5_global.def \
	  --out $(FAST_CI)/early > $(FAST_CI)/early.log 2>&1 || true
	@$(call verdict,$(FAST_CI)/early.log)

# The pileup revision's 1.2 GHz grade: its configuration's lock group, its
# flow through global placement on the pileup netlist, and the early
# sign-off run on that placement
FAST_PILEUP_CI := build/fast_pileup/ci

ci-fast-pileup: views pileup-source
	@mkdir -p $(FAST_PILEUP_CI)
	signoff run signoff/ecf_tile_fast_pileup.toml --only lock --out $(FAST_PILEUP_CI)/lock > $(FAST_PILEUP_CI)/lock.log 2>&1 || true
	@$(call verdict,$(FAST_PILEUP_CI)/lock.log)
	@$(CI_MAKE) REVISION=fast-pileup global
	signoff run signoff/ecf_tile_fast_pileup.toml -j $(SIGNOFF_JOBS) --early build/fast_pileup/flow/5_global.def \
	  --out $(FAST_PILEUP_CI)/early > $(FAST_PILEUP_CI)/early.log 2>&1 || true
	@$(call verdict,$(FAST_PILEUP_CI)/early.log)

# Release 2.0: the lock, design and bench groups of the four gated
# configurations side by side, the base revision's gated layout through
# global placement with the early sign-off run there, then through the
# clock tree, where the survey's trace of the kept spare leaf must pass and
# fail on a copy whose leaf hangs below the register bank's gate, the power
# table's fault case and the reset entry tests on release 1.4's RTL
V2_CI := build/v2/ci

.PHONY: ci-v2
ci-v2: v2-source pileup-v2-source views
	@mkdir -p $(V2_CI)
	@for config in v2 fast_v2 pileup_v2 fast_pileup_v2; do \
	  signoff run signoff/ecf_tile_$$config.toml -j 2 --only lock,design,bench --out $(V2_CI)/$$config \
	    > $(V2_CI)/$$config.log 2>&1 & \
	done; wait
	@status=0; \
	for config in v2 fast_v2 pileup_v2 fast_pileup_v2; do \
	  echo "ci-v2: ecf_tile_$$config"; { $(call verdict,$(V2_CI)/$$config.log); } || status=1; \
	done; exit $$status
	@$(CI_MAKE) REVISION=v2 global
	signoff run signoff/ecf_tile_v2.toml -j $(SIGNOFF_JOBS) --early build/v2/flow/5_global.def \
	  --out $(V2_CI)/early > $(V2_CI)/early.log 2>&1 || true
	@$(call verdict,$(V2_CI)/early.log)
	@$(CI_MAKE) REVISION=v2 cts
	@$(CI_MAKE) REVISION=v2 spare-leaf-fault SURVEY_STAGE=7_cts
	@$(CI_MAKE) power-table-fault
	@$(CI_MAKE) reset-edge-fault

# The steps after the flow read what it placed, so they are left out when
# the flow fails, to avoid judging a DEF of an earlier run.
CI_FIRST := tools model signoff pileup eco1 eco2 v2 reset flow
CI_AFTER := equivalence early floorplan slvt scan faults fast fast-pileup

# Each step is a make call of its own on the makefile that ci was run from
CI_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ci:
	@mkdir -p $(CI)
	@: > $(CI)/steps.txt
	@failed=0; \
	for step in $(CI_FIRST) $(CI_AFTER); do \
	  if [ $$step = equivalence ] && grep -q "^flow .*failed" $(CI)/steps.txt; then \
	    echo "ci: the flow failed, so the steps that read its DEF are left out"; \
	    for later in $(CI_AFTER); do printf "%-12s %-8s\n" $$later "not run" >> $(CI)/steps.txt; done; \
	    break; \
	  fi; \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) ci-$$step; then result=passed; else result=failed; failed=1; fi; \
	  printf "%-12s %-8s %5d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $(CI)/steps.txt; \
	done; \
	echo; cat $(CI)/steps.txt; \
	exit $$failed
