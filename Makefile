# ==============================================================================
# Makefile  Murau-DNLC build, checks and sign-off
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all ci ci-function bench bench-bank bench-top mutants mutants-bank mutants-top \
        early early-bank early-top

all: ci

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The bench reads its register table, which must match the register map
bench: register-map-check bench-bank bench-top

bench-bank:
	$(SIGNOFF) run signoff/dnlc_bank.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench_dnlc_bank

# The goals include the die area, which only a layout measures, so they are
# judged in the full runs
bench-top:
	$(SIGNOFF) run signoff/dnlc_top.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench_dnlc_top

mutants: mutants-bank mutants-top

mutants-bank:
	$(SIGNOFF) run signoff/dnlc_bank.toml --only mutants -j 4 --out build/signoff/mutants_dnlc_bank

mutants-top:
	$(SIGNOFF) run signoff/dnlc_top.toml --only mutants -j 4 --out build/signoff/mutants_dnlc_top

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

-include model/model.mk

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

-include flow/flow.mk

# ------------------------------------------------------------------------------
# Early constraint checks
# ------------------------------------------------------------------------------

# The bank is judged on its placed database, the top on its synthesized
# netlist, since CI does not place the top.
early: early-bank early-top

early-bank: ci-place-bank
	$(SIGNOFF) run signoff/dnlc_bank.toml --early $(bank_VIEWS)/3_place.odb

early-top: synth-top
	$(SIGNOFF) run signoff/dnlc_top.toml --early $(top_VIEWS)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

-include scripts/xcheck.mk
-include scripts/scan_sim.mk
-include scripts/flat_timing.mk
-include scripts/own_checks.mk
include scripts/register_map.mk
include scripts/views.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-bank signoff-top

signoff-bank: abstract-bank
	$(SIGNOFF) run signoff/dnlc_bank.toml -D variant=$(BANK_ABSTRACT_VARIANT) -j $(SIGNOFF_JOBS)

# The top's check levels reads the bank's own run under build/signoff. The
# top asks for that run only when it is missing or older than the bank's
# views, so that make signoff, whose first step has just made it, does not
# repeat it; the check itself still fails unless that run says PASS on the
# bank's final GDS and RTL.
BANK_SIGNOFF_REPORT = $(BUILD)/signoff/dnlc_bank/report.json
$(BANK_SIGNOFF_REPORT): $(bank_STAMPS)/abstract.done
	$(SIGNOFF) run signoff/dnlc_bank.toml -D variant=$(BANK_ABSTRACT_VARIANT) -j $(SIGNOFF_JOBS)

signoff-top: $(if $(filter $(TOP_ECO_VARIANTS),$(TOP_VARIANT)),$(TOP_VARIANT),finish)-top $(BANK_SIGNOFF_REPORT)
	$(SIGNOFF) run signoff/dnlc_top.toml -D variant=$(TOP_VARIANT) \
	  -D bank_variant=$(BANK_ABSTRACT_VARIANT) -j $(SIGNOFF_JOBS)

# Every level and every own check, each run to its end, so that one
# failure hides no other. The summary lists each step's result.
SIGNOFF_STEPS = signoff-bank signoff-top views xcheck scan-sim-bank scan-sim-top \
                flat-timing clock-skew ir-combined ir-maps own-checks-bank own-checks-top

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
	  echo "$$result  $$step" | tee -a $(BUILD)/signoff/summary.txt; \
	done
	@cat $(BUILD)/signoff/summary.txt
	@! grep -q '^FAIL' $(BUILD)/signoff/summary.txt

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# The flow and the function checks run side by side, four cores each.
ci-function: bench
	$(MAKE) mutants

# Own checks on planted faults, and the four-state run on the RTL
.PHONY: own-selftests
own-selftests: xcheck xcheck-selftest scan-sim-selftest flat-timing-selftest \
               clock-skew-selftest own-checks-selftest check-floorplan-selftest \
               views-selftest register-map-selftest

ci:
	$(MAKE) -j 3 ci-function early own-selftests
