# ============================================================================
# verify.mk  Equivalence check and simulator commands
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

EQ_DIR     := build/ci/equivalence
EQ_FAULT   := build/ci/equivalence_fault
EQ_STAGE   := $(FLOW)/5_global.odb
EQ_THREADS := 4
EQ_BUDGET  := 600

# Views read by the check, unpacked, of every flavour that synthesis uses
EQ_LIBERTY = $(foreach flavour,$(VT_FLAVOURS), \
               $(foreach group,AO INVBUF OA SIMPLE, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib.gz)) \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_*.lib)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
EQ_LIBRARIES = $(patsubst %.gz,%,$(notdir $(EQ_LIBERTY)))

# $(call eq_step,NAME,COMMAND) logs a step of the check under EQ_DIR
define eq_step
@if ! $(2) > $(EQ_DIR)/$(1).log 2>&1; then \
  tail -20 $(EQ_DIR)/$(1).log; echo "equivalence: $(1) failed, see $(EQ_DIR)/$(1).log"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

VERIFY_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for tool in $(VERIFY_TOOLS); do \
	  if command -v $$tool > /dev/null; then \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	  else \
	    echo "$$tool: not on PATH"; missing=1; \
	  fi; \
	done; \
	exit $${missing:-0}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, as build is, and inputs in
# its working folder, so it runs in the real folder with its inputs in in/.
.PHONY: equivalence
equivalence: $(EQ_STAGE)
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out $(EQ_DIR)/synthesis
	@for file in $(EQ_LIBERTY); do \
	  case $$file in \
	    *.gz) gzip -dc $$file > $(EQ_DIR)/in/$$(basename $$file .gz) ;; \
	    *)    cp $$file $(EQ_DIR)/in/ ;; \
	  esac; \
	done
	$(call eq_step,stages,gatesyn tools/eqcheck/stages.tcl $(EQ_DIR)/in/stages \
	  $(EQ_DIR)/synthesis/1_synth.v $(FUNC_SDC) $(EQ_DIR)/synthesis $(RTL))
	@cmp -s $(EQ_DIR)/synthesis/1_synth.v $(NETLIST) || \
	  { echo "equivalence: synthesis with stages gave another netlist than $(NETLIST)"; exit 1; }
	$(call eq_step,reference,gatesyn ref --top ecf_tile --threads $(EQ_THREADS) \
	  $(addprefix --lib ,$(addprefix $(EQ_DIR)/in/,$(EQ_LIBRARIES))) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL))
	$(call eq_step,netlist,EQ_STAGE=$(EQ_STAGE) EQ_NETLIST=$(EQ_DIR)/5_global.v \
	  EQ_COPY=$(EQ_DIR)/in/net.v $(LAYOUT) tools/eqcheck/netlist.tcl)
	@libraries=$$(printf "'in/%s', " $(EQ_LIBRARIES)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	  tools/eqcheck/ecf_tile.job > $(EQ_DIR)/ecf_tile.job
	@cd "$$(realpath $(EQ_DIR))" && \
	  if eqcheck --config ecf_tile.job > out/eqcheck.out 2>&1; then \
	    grep -o "Verdict: .*" out/eqcheck.out | cut -c1-160; \
	  else \
	    status=$$?; tail -15 out/eqcheck.out; \
	    echo "equivalence: eqcheck ended with $$status, see $(EQ_DIR)/out/eqcheck.out"; exit 1; \
	  fi

# The final layout against its RTL. A grade lays out the 1.06 GHz netlist,
# whose synthesis the check repeats, so it runs under the revision that
# synthesized it, with the views of every flavour that the grade uses.
EQ_SOURCE_REVISION = $(if $(filter fast,$(REVISION)),base,$(patsubst fast-%,%,$(REVISION)))

.PHONY: equivalence-final
equivalence-final: $(FLOW)/11_eco.odb
	@$(MAKE) --no-print-directory REVISION=$(EQ_SOURCE_REVISION) equivalence EQ_STAGE=$(FLOW)/11_eco.odb \
	  EQ_DIR=$(FLOW)/equivalence EQ_LIBERTY="$(strip $(EQ_LIBERTY))"

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# A copy of the last check's netlist with its first AND2 turned into an OR2
# must be found not equivalent (exit 1).
.PHONY: equivalence-fault
equivalence-fault:
	@test -f $(EQ_DIR)/ecf_tile.job || { echo "equivalence-fault: no job in $(EQ_DIR), run make equivalence first"; exit 1; }
	@rm -rf $(EQ_FAULT)
	@mkdir -p $(EQ_FAULT)/out
	@cp -r $(EQ_DIR)/in $(EQ_DIR)/ecf_tile.job $(EQ_FAULT)/
	@line=$$(grep -n -m1 -E '^ *AND2x[0-9]+_ASAP7_75t_[A-Z]+ ' $(EQ_FAULT)/in/net.v | cut -d: -f1); \
	test -n "$$line" || { echo "equivalence-fault: no AND2 in the netlist"; exit 1; }; \
	sed -i "$${line}s/AND2x/OR2x/" $(EQ_FAULT)/in/net.v; \
	echo "equivalence-fault: $$(sed -n "$${line}p" $(EQ_FAULT)/in/net.v | sed 's/ *(.*//')"
	@cd "$$(realpath $(EQ_FAULT))" && \
	  { eqcheck --config ecf_tile.job > out/eqcheck.out 2>&1; status=$$?; } ; \
	  grep -o "Verdict: .*" out/eqcheck.out | cut -c1-160; \
	  if [ $$status -ne 1 ]; then echo "equivalence-fault: eqcheck ended with $$status, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

SIM_THREADS := 4
SIM_SEED    ?= 1
SIM_LIMIT   := 900

# $(call simulate,FILE_LIST,TOP,PLUSARGS) compiles and runs a four-state
# simulation, which fails on an error, a failed assertion or the time limit.
# The cells' timing is left out, so every cell of a netlist switches in zero
# time and every register starts unknown.
simulate = timeout $(SIM_LIMIT) poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
             --seed $(SIM_SEED) -f $(1) --top $(2) $(3)

# $(call simulate_dump,FILE_LIST,TOP,PLUSARGS,VCD) runs as simulate and
# dumps every net of the design, cells' pins included, for a power estimate
simulate_dump = $(call simulate,$(1),$(2),$(3)) -vcd $(4)
