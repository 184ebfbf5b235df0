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

# Release 2.0 holds the pair file in its gated entries (u_pair.u_entry[e]),
# so its layouts give the groups with that name in place of the built-in ones
POWER_GROUPS_V2 = --group "store queue=u_store.entry_*" \
                  --group "store jet header=u_store.jet_count*,u_store.jet_tag*,u_store.jet_error*,u_store.jet_pt_sum*" \
                  --group "sequencer context=u_seq.context_q*,u_seq.buffer_count_q*,u_seq.buffer_shift_q*,u_seq.buffer_cut_q*" \
                  --group "register bank=u_regs.bin_edge*,u_regs.d2_threshold*,u_regs.tag_enable*,u_regs.c2_threshold*,u_regs.dr2_cut*,u_regs.area*" \
                  --group "counters=u_regs.jet_count*,u_regs.result_count*,u_regs.malformed_count*,u_regs.stray_count*" \
                  --group "result waiting=u_result.waiting_q*" \
                  --group "pair file=u_pair.u_entry*"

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
	  --report $(SIGNOFF_OUT)/report.json --macros-mw $(MACRO_POWER_MW) --out $(POWER_TABLE) \
	  $(if $(V2_REVISION),$(POWER_GROUPS_V2))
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

# ----------------------------------------------------------------------------
# Downsizing of release 2.0
# ----------------------------------------------------------------------------

# The routed layout before and after the downsizing stage, and the final
# layout, each with its own extraction and the workload activity of the last
# sign-off run at TT. The final layout must come within SIZE_POWER_LIMIT
# percent of sign-off's cells' power, which holds the method to sign-off's.
# Reads the existing stages and builds nothing.
SIZE_POWER         = $(REPORTS)/size_power.txt
SIZE_POWER_THREADS = 4
SIZE_POWER_LIMIT   = 0.5
SIZE_POWER_INPUTS  = $(addprefix $(FLOW)/,10_fill.odb 10_size_before.spef 10_size.odb 10_size.spef 11_eco.odb 11_eco.spef) \
                     $(SIGNOFF_OUT)/activity/activity.tcl $(SIGNOFF_OUT)/report.json $(VIEWS)

# $(call size_power,STAGE,EXTRACTION)
size_power = SIZE_POWER_STAGE=$(1) SIZE_POWER_SPEF=$(FLOW)/$(2).spef SIZE_POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
             SIZE_POWER_MACRO_VIEWS="$(VIEWS)" SIZE_POWER_REPORT=$(SIZE_POWER) THREADS=$(SIZE_POWER_THREADS) \
             nice $(LAYOUT) flow/size_power.tcl

.PHONY: size-power
size-power:
	@test -n "$(V2_REVISION)" || { echo "size-power: REVISION is one of v2, fast-v2, pileup-v2 or fast-pileup-v2, not $(REVISION)"; exit 1; }
	@for input in $(SIZE_POWER_INPUTS); do \
	  test -f $$input || { echo "size-power: $$input is missing"; missing=1; }; \
	done; \
	exit $${missing:-0}
	@rm -f $(SIZE_POWER)
	$(call run,size_power_fill,$(call size_power,10_fill,10_size_before))
	$(call run,size_power_size,$(call size_power,10_size,10_size))
	$(call run,size_power_eco,$(call size_power,11_eco,11_eco))
	@signoff_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_OUT)/report.json) && \
	awk -v signoff=$$signoff_mw -v macros=$(MACRO_POWER_MW) -v limit=$(SIZE_POWER_LIMIT) \
	  '$$1 ~ /^1[01]_/ { total[$$1] = $$NF } \
	   END { cells = signoff - macros; difference = 100 * (total["11_eco"] - cells) / cells; \
	         printf "\ndownsizing  %.4f mW saved, %.2f%% of 10_fill\n", \
	           total["10_fill"] - total["10_size"], 100 * (total["10_fill"] - total["10_size"]) / total["10_fill"]; \
	         verdict = (difference <= limit && difference >= -limit) ? "PASS" : "FAIL"; \
	         printf "%s        11_eco %.4f mW against sign-off'\''s %.4f mW of cells, %+.3f%% (limit %s%%)\n", \
	           verdict, total["11_eco"], cells, difference, limit; \
	         exit verdict == "FAIL" }' $(SIZE_POWER) >> $(SIZE_POWER); \
	status=$$?; cat $(SIZE_POWER); exit $$status
