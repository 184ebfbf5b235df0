# ============================================================================
# power.mk  Cells' power tables from sign-off's power report
# ============================================================================

# The macros draw a fixed 29.0 mW, 18 pair tables at 1.5 mW and 4 store
# banks at 0.5 mW (the specification's figures, section 8.1). Sign-off's
# power_mw holds it, so the cells' power is power_mw less this figure.
MACRO_POWER_MW  = 29.0
POWER_TABLE     = $(REPORTS)/power_table.txt
POWER_INPUTS    = $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json $(FLOW)/handoff/ecf_tile.v
POWER_FAULT_DIR = build/power_table/fault

# ----------------------------------------------------------------------------
# Power table of one layout
# ----------------------------------------------------------------------------

# Reads the last sign-off run of the revision and its hand-off netlist, and
# builds nothing
.PHONY: power-table
power-table:
	@for input in $(POWER_INPUTS); do \
	  test -f $$input || { echo "power-table: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(REPORTS)
	python3 flow/power_table.py $(SIGNOFF_OUT)/power/instances.tsv $(FLOW)/handoff/ecf_tile.v \
	  --report $(SIGNOFF_OUT)/report.json --macros-mw $(MACRO_POWER_MW) --out $(POWER_TABLE)
	@cat $(POWER_TABLE)

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------

# The small case must pass whole. Its copy cut short in a row must fail on
# the cut row, on the instances that lost their rows and on the sum, and the
# whole case must fail the sum against a total 8% too high.
.PHONY: power-table-fault
power-table-fault:
	@mkdir -p $(POWER_FAULT_DIR)
	@python3 flow/power_table.py tests/cases/power_table.tsv tests/cases/power_table.v \
	  --power-mw 29.01762 --macros-mw 29.0 > $(POWER_FAULT_DIR)/whole.log 2>&1 || \
	  { cat $(POWER_FAULT_DIR)/whole.log; echo "power-table-fault: the whole case does not pass"; exit 1; }
	@if python3 flow/power_table.py tests/cases/power_table_cut.tsv tests/cases/power_table.v \
	  --power-mw 29.01762 --macros-mw 29.0 > $(POWER_FAULT_DIR)/cut.log 2>&1; then \
	  cat $(POWER_FAULT_DIR)/cut.log; echo "power-table-fault: the table cut short passed"; exit 1; \
	fi
	@if python3 flow/power_table.py tests/cases/power_table.tsv tests/cases/power_table.v \
	  --power-mw 29.01900 --macros-mw 29.0 --out $(POWER_FAULT_DIR)/sum.txt > $(POWER_FAULT_DIR)/sum.log 2>&1; then \
	  cat $(POWER_FAULT_DIR)/sum.log; echo "power-table-fault: a total 8% too high passed"; exit 1; \
	fi
	@for expected in "cut.log:has no line end" "cut.log:table lines not read: 1" \
	  "cut.log:netlist instances without a table row: 4" "cut.log:the rows read add to" \
	  "sum.log:against sign-off's 0.019 mW"; do \
	  log=$(POWER_FAULT_DIR)/$${expected%%:*}; \
	  grep -q "^FAIL .*$${expected#*:}" $$log || \
	  { cat $$log; echo "power-table-fault: no failure for '$${expected#*:}' in $$log"; exit 1; }; \
	done
	@grep -h "^FAIL" $(POWER_FAULT_DIR)/cut.log $(POWER_FAULT_DIR)/sum.log | sed "s/^/power-table-fault caught: /"
