# =============================================================================
# scan_sim.mk  Scan shift simulation of the bank and the top
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

SCAN_SIM_WORK    ?= $(BUILD)/scan_sim
SCAN_SIM_THREADS ?= 4
SCAN_SIM_MODELS  ?= $(sort $(wildcard tb/models/*.sv))

# Logic functions are the same at every corner, so the slow views serve
SCAN_SIM_LIBERTY ?= $(foreach vt,LVT RVT SLVT,\
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))

SCAN_SIM = tclsh scripts/scan_sim.tcl -work $(SCAN_SIM_WORK)/$(1) -cells $(SCAN_SIM_WORK)/cells \
             -threads $(SCAN_SIM_THREADS) -models "$(SCAN_SIM_MODELS)" -liberty "$(SCAN_SIM_LIBERTY)"

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# The netlist is sign-off's final one, else the flow's own when sign-off has
# not written it yet. The chain tables come from the stitch step.
SCAN_BANK_VIEWS          ?= $(BUILD)/dnlc_bank/results/asap7/dnlc_bank/base
SCAN_BANK_SIGNOFF_NETLIST = $(BUILD)/signoff/dnlc_bank/layout/final.v
SCAN_BANK_FLOW_NETLIST   ?= $(BUILD)/dnlc_bank/results/asap7/dnlc_bank/$(or $(BANK_ABSTRACT_VARIANT),eco)/6_final.v
SCAN_BANK_NETLIST        ?= $(firstword $(wildcard $(SCAN_BANK_SIGNOFF_NETLIST) $(SCAN_BANK_FLOW_NETLIST)) \
                              $(SCAN_BANK_SIGNOFF_NETLIST))
SCAN_BANK_TABLE          ?= $(SCAN_BANK_VIEWS)/scan_chains.tsv

SCAN_TOP_VIEWS           ?= $(BUILD)/dnlc_top/results/asap7/dnlc_top/base
SCAN_TOP_SIGNOFF_NETLIST  = $(BUILD)/signoff/dnlc_top/layout/final.v
SCAN_TOP_FLOW_NETLIST    ?= $(BUILD)/dnlc_top/results/asap7/dnlc_top/$(or $(TOP_VARIANT),base)/6_final.v
SCAN_TOP_NETLIST         ?= $(firstword $(wildcard $(SCAN_TOP_SIGNOFF_NETLIST) $(SCAN_TOP_FLOW_NETLIST)) \
                              $(SCAN_TOP_SIGNOFF_NETLIST))
SCAN_TOP_TABLE           ?= $(SCAN_TOP_VIEWS)/scan_chains.tsv

.PHONY: scan-sim scan-sim-bank scan-sim-top scan-sim-selftest
scan-sim: scan-sim-bank scan-sim-top

scan-sim-bank:
	$(call SCAN_SIM,dnlc_bank) -level dnlc_bank \
	  -netlist $(SCAN_BANK_NETLIST) -table $(SCAN_BANK_TABLE)

# The top's netlist holds the bank as a module, whose flops are found under
# each copy's instance name
scan-sim-top:
	$(call SCAN_SIM,dnlc_top) -level dnlc_top \
	  -netlist $(SCAN_TOP_NETLIST) -table $(SCAN_TOP_TABLE) \
	  -block_netlist $(SCAN_BANK_NETLIST) -block_table $(SCAN_BANK_TABLE)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Each bad case is NAME:NETLIST:TABLE. It must fail with exactly the lines
# that expected_failures.txt gives for it. The netlist of the case named
# missing does not exist.
SCAN_SIM_CASES = tests/cases/scan_shift
SCAN_SIM_BAD   = swapped:scan_case.v:swapped_chains.tsv \
                 broken:broken_case.v:scan_chains.tsv \
                 clock:clock_case.v:scan_chains.tsv \
                 unchained:unchained_case.v:scan_chains.tsv \
                 missing:missing_case.v:scan_chains.tsv

scan-sim-selftest:
	@mkdir -p $(SCAN_SIM_WORK)/selftest
	@if ! $(call SCAN_SIM,selftest/good) -level scan_case \
	    -netlist $(SCAN_SIM_CASES)/scan_case.v -table $(SCAN_SIM_CASES)/scan_chains.tsv \
	    > $(SCAN_SIM_WORK)/selftest/good.log 2>&1; then \
	  cat $(SCAN_SIM_WORK)/selftest/good.log; echo "scan_sim failed the good case"; exit 1; fi
	@for entry in $(SCAN_SIM_BAD); do \
	  name=$${entry%%:*}; files=$${entry#*:}; netlist=$${files%%:*}; table=$${files#*:}; \
	  log=$(SCAN_SIM_WORK)/selftest/$$name.log; \
	  if $(call SCAN_SIM,selftest/$$name) -level $$name \
	      -netlist $(SCAN_SIM_CASES)/$$netlist -table $(SCAN_SIM_CASES)/$$table > $$log 2>&1; then \
	    echo "scan_sim passed the $$name case"; exit 1; fi; \
	  planted=0; \
	  while read -r owner item detail; do \
	    [ "$$owner" = "$$name" ] || continue; \
	    planted=$$((planted + 1)); \
	    grep -qE "^FAIL +$$item +$$detail( |:|$$)" $$log || \
	      { cat $$log; echo "scan_sim missed $$item ($$detail) in the $$name case"; exit 1; }; \
	  done < $(SCAN_SIM_CASES)/expected_failures.txt; \
	  found=$$(grep -c '^FAIL' $$log); \
	  [ $$found -eq $$planted ] || \
	    { cat $$log; echo "scan_sim gave $$found failures in the $$name case, $$planted planted"; exit 1; }; \
	  echo "scan_sim rejected the $$name case: $$(grep '^FAIL' $$log | awk '{print $$2}' | sort -u | tr '\n' ' ')"; \
	done
	@echo "scan_sim passed the good case and rejected every bad one"
