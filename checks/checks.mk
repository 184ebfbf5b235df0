# ============================================================================
# checks.mk  Own checks of the placed design and the CI sequence
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

CI            := build/ci
CHECKS        := $(CI)/checks
FAULTS        := $(CI)/faults
CHECK_DEF     ?= $(FLOW)/5_global.def
CHECK_NETLIST ?= $(NETLIST)

# Sign-off groups that CI runs on every landing
SIGNOFF_ONLY  ?= lock,design,bench
SIGNOFF_JOBS  ?= $(THREADS)

# $(call own_check,NAME,COMMAND) keeps the whole log and prints the items
define own_check
@mkdir -p $(CHECKS)
@if $(2) > $(CHECKS)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
grep -E "^(PASS|FAIL|NOTE|floorplan check)|^[A-Z]+ +[0-9]+ cells" $(CHECKS)/$(1).log; \
if [ $$status -ne 0 ]; then echo "$(1): failed with $$status, see $(CHECKS)/$(1).log"; fi; \
exit $$status
endef

floorplan_check = CHECK_DEF=$(1) CHECK_NETLIST=$(CHECK_NETLIST) $(LAYOUT) checks/floorplan.tcl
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
	@if MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M8 $(call floorplan_check,$(CHECK_DEF)) > $(FAULTS)/layer_m8.log 2>&1; then \
	  echo "fault layer_m8: the floorplan check passed signal routing up to M8"; exit 1; \
	fi
	@grep "^FAIL  signal layers .*environment" $(FAULTS)/layer_m8.log | sed "s/^/fault layer_m8 caught: /"
	@if SLVT_TOP=slvt_over $(call slvt_check,tests/cases/slvt_over.v) > $(FAULTS)/slvt_over.log 2>&1; then \
	  echo "fault slvt_over: the slvt check passed tests/cases/slvt_over.v"; exit 1; \
	fi
	@grep "^FAIL  SLVT share" $(FAULTS)/slvt_over.log | sed "s/^/fault slvt_over caught: /"

# The sign-off faults run in a copy of the project and its build, where
# each damages the DEF in place: make damage-NAME DAMAGE_DEF=FILE.
damage-%:
	@test -n "$(DAMAGE_DEF)" || { echo "damage-$*: give DAMAGE_DEF, the DEF to damage in place"; exit 1; }
	FAULT_IN=$(DAMAGE_DEF) FAULT_OUT=$(DAMAGE_DEF) $(LAYOUT) checks/faults/$*.tcl > $(DAMAGE_DEF).$*.log 2>&1

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# $(call verdict,LOG) passes a sign-off run whose last line is PASS or PARTIAL
verdict = awk '/^(FAIL|ERROR) /{shown = 1; print; next} /^ /{if (shown) print; next} {shown = 0}' $(1); \
          tail -1 $(1); tail -1 $(1) | grep -qE "^SIGNOFF (PASS|PARTIAL) "

.PHONY: ci ci-tools ci-model ci-signoff ci-flow ci-equivalence ci-early ci-floorplan ci-slvt ci-faults
ci-tools: tools-present

ci-model:
	python3 -m unittest discover -s model -t .

ci-signoff:
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_ONLY) --out $(CI)/signoff > $(CI)/signoff.log 2>&1 || true
	@$(call verdict,$(CI)/signoff.log)

ci-flow: global

ci-equivalence: equivalence

ci-early: $(FLOW)/5_global.odb
	@mkdir -p $(CI)
	signoff run signoff/ecf_tile.toml -j $(SIGNOFF_JOBS) --early $(FLOW)/5_global.def --out $(CI)/early > $(CI)/early.log 2>&1 || true
	@$(call verdict,$(CI)/early.log)

ci-floorplan: $(FLOW)/5_global.odb check-floorplan

ci-slvt: $(FLOW)/5_global.odb check-slvt

ci-faults: $(FLOW)/5_global.odb check-faults equivalence-fault

# The steps after the flow read what it placed, so they are left out when
# the flow fails, to avoid judging a DEF of an earlier run.
CI_FIRST := tools model signoff flow
CI_AFTER := equivalence early floorplan slvt faults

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
