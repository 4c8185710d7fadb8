# =============================================================================
# flat_timing.mk  Flat timing and clock skew across both levels
# =============================================================================

FLOW_HOME            ?= /opt/orfs/flow
FLAT_BUILD           := $(or $(BUILD),build)

FLAT_TOP_NETLIST     ?= build/signoff/dnlc_top/layout/final.v
FLAT_BANK_NETLIST    ?= build/signoff/dnlc_bank/layout/final.v
FLAT_TOP_PARASITICS  ?= build/signoff/dnlc_top/parasitics
FLAT_BANK_PARASITICS ?= build/signoff/dnlc_bank/parasitics
FLAT_BANK_SDC        ?= constraints/dnlc_bank_common.sdc
FLAT_BANK_SECTIONS   ?= {Ring node crossings}
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= SS FF
FLAT_WORK            ?= $(FLAT_BUILD)/flat_timing
FLAT_JOBS            ?= 4
FLAT_TIMEOUT         ?= 3600
ALLOW_NO_SPEF        ?= 0
FLAT_IDEAL_CLOCKS    ?= 0

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for each threshold
# voltage that the levels use. Corner SS reads the SS files, FF the FF files.
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS     = L R SL
flat_libs    = $(foreach vt,$(FLAT_VTS),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,\
                 AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))

# The SRAM views are typical only, so every corner reads the same ones
FLAT_SRAMS     = fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
FLAT_SRAM_LIBS = $(addprefix $(FLAT_LIB_DIR)/,$(addsuffix .lib,$(FLAT_SRAMS)))

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(1) mode, $(2) corner
flat_settings = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_BANK_NETLIST='$(FLAT_BANK_NETLIST)' \
  FLAT_TOP_SPEF='$(FLAT_TOP_PARASITICS)/$(2).spef' \
  FLAT_BANK_SPEF='$(FLAT_BANK_PARASITICS)/$(2).spef' \
  FLAT_LIBS='$(call flat_libs,$(2)) $(FLAT_SRAM_LIBS)' \
  FLAT_SDC=constraints/dnlc_top_$(1).sdc \
  FLAT_BANK_SDC='$(FLAT_BANK_SDC)' FLAT_BANK_SECTIONS='$(FLAT_BANK_SECTIONS)' \
  FLAT_TYPICAL_CELLS='$(FLAT_SRAMS)' \
  ALLOW_NO_SPEF=$(ALLOW_NO_SPEF) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
  FLAT_WORK='$(FLAT_WORK)'

# One sta session a mode and corner, never several corners in one. A session
# that stops before its last line leaves a FAIL line in its log.
# $(1) log, $(2) settings, $(3) time-out in seconds if not FLAT_TIMEOUT
flat_run = mkdir -p $(dir $(1)); \
  env $(2) timeout $(or $(3),$(FLAT_TIMEOUT)) sta -no_init -no_splash -threads 1 -exit \
    scripts/flat_timing.tcl > $(1).run 2>&1; \
  status=$$?; \
  grep -q '^SESSION END' $(1).run || \
    echo "FAIL unfinished      session stopped with exit $$status" >> $(1).run; \
  mv $(1).run $(1)

flat_names = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_logs  = $(addprefix $(FLAT_WORK)/,$(addsuffix .log,$(flat_names)))

# A session runs again when its inputs or settings change
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
  $(FLAT_TOP_PARASITICS)/$(2).spef $(FLAT_BANK_PARASITICS)/$(2).spef \
  $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
  scripts/flat_timing.tcl scripts/clock_skew.tcl

$(FLAT_WORK)/%.hash: FLAT_FORCE
	@mkdir -p $(@D)
	@{ echo "$(call flat_settings,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))"; \
	   sta -version; \
	   for file in $(call flat_inputs,,$(word 2,$(subst _, ,$*))); do \
	     if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	   done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(FLAT_WORK)/%.hash

# An unfinished log is moved aside, so that the next run repeats it
$(FLAT_WORK)/%.log: $(FLAT_WORK)/%.hash
	@echo "flat session $*"
	@$(call flat_run,$@,$(call flat_settings,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))))
	@if grep -q '^FAIL unfinished' $@; then mv $@ $@.unfinished; exit 1; fi

# Results of one check over every session, and its verdict
# $(1) check, $(2) logs
flat_judge = status=0; \
  for log in $(2); do \
    name=$$(basename $$log .log); \
    if [ ! -f $$log ]; then \
      echo "$$name  FAIL unfinished: see $$log.unfinished"; status=1; continue; \
    fi; \
    verdict=$$(sed -n "s/^CHECK $(1) [^ ]* [^ ]* //p" $$log); \
    reasons=$$(echo "$$verdict" | sed -n 's/^FAIL (\(.*\))$$/\1/p' | sed 's/, /|/g'); \
    sed -n "s/^RESULT $(1) /$$name  /p" $$log; \
    sed -n "s/^NOTE /$$name  NOTE /p" $$log; \
    [ -z "$$reasons" ] || grep -E "^FAIL +($$reasons) " $$log | sed "s/^/$$name  /"; \
    echo "$$name  $(1) $${verdict:-FAIL (no verdict)}"; \
    case "$$verdict" in PASS|ESTIMATE*) ;; *) status=1 ;; esac; \
  done; \
  exit $$status

.PHONY: flat-timing clock-skew flat-timing-placed FLAT_FORCE
flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(FLAT_JOBS) \
	  $(flat_logs); $(call flat_judge,flat_timing,$(flat_logs))

clock-skew:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(FLAT_JOBS) \
	  $(flat_logs); $(call flat_judge,clock_skew,$(flat_logs))

FLAT_FORCE:

# -----------------------------------------------------------------------------
# Estimate from the placed levels
# -----------------------------------------------------------------------------

# Before the routed levels exist, both netlists are written from the placed
# databases. There is no SPEF and no clock tree yet, so wires have no delay
# and clocks stay ideal.
FLAT_PLACED = $(FLAT_WORK)/placed

flat-timing-placed:
	@mkdir -p $(FLAT_PLACED)
	@for block in dnlc_bank dnlc_top; do \
	  echo "read_db $(FLAT_BUILD)/$$block/results/asap7/$$block/base/3_place.odb" \
	    > $(FLAT_PLACED)/$$block.tcl; \
	  echo "write_verilog $(FLAT_PLACED)/$$block.v" >> $(FLAT_PLACED)/$$block.tcl; \
	  openroad -no_init -exit -threads 1 $(FLAT_PLACED)/$$block.tcl \
	    > $(FLAT_PLACED)/$$block.log 2>&1 || { cat $(FLAT_PLACED)/$$block.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/dnlc_top.v FLAT_BANK_NETLIST=$(FLAT_PLACED)/dnlc_bank.v \
	  FLAT_WORK=$(FLAT_PLACED) ALLOW_NO_SPEF=1 FLAT_IDEAL_CLOCKS=1

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

# A two-bank case with two registers a bank, one corner and the few
# libraries that it uses
FLAT_CASE = tests/cases/flat_timing
FLAT_TEST = $(FLAT_WORK)/selftest

flat_case = FLAT_MODE=func FLAT_CORNER=SS FLAT_BANK_COUNT=2 \
  FLAT_LIBS='$(addprefix $(FLAT_LIB_DIR)/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz fakeram7_128x64.lib)' \
  FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
  FLAT_BANK_SDC=$(FLAT_CASE)/bank.sdc FLAT_BANK_SECTIONS='{Read path}' \
  FLAT_TYPICAL_CELLS=fakeram7_128x64 FLAT_SKEW_CLOCKS=clk FLAT_WORK=$(FLAT_TEST) \
  ALLOW_NO_SPEF=0 FLAT_IDEAL_CLOCKS=0 FLAT_UNANNOTATED_MAX=10 FLAT_CHECKS='timing skew'

flat_good = $(flat_case) \
  FLAT_TOP_NETLIST=$(FLAT_CASE)/top_good.v FLAT_BANK_NETLIST=$(FLAT_CASE)/bank_good.v \
  FLAT_BANK_SPEF=$(FLAT_CASE)/bank_good.spef FLAT_SDC=$(FLAT_CASE)/top_good.sdc

# The bad case holds a cell that no library has, a register without a clock,
# a bank clock eight buffers late on one register, a bank SPEF without those
# buffers' nets and a period of 200 ps
flat_bad = $(flat_case) \
  FLAT_TOP_NETLIST=$(FLAT_CASE)/top_bad.v FLAT_BANK_NETLIST=$(FLAT_CASE)/bank_bad.v \
  FLAT_BANK_SPEF=$(FLAT_CASE)/bank_bad.spef FLAT_SDC=$(FLAT_CASE)/top_bad.sdc

# $(1) log, $(2) check, $(3) reasons that must fail
flat_expect = for reason in $(3); do \
    grep -qE "^FAIL +$$reason " $(1) || { echo "$(2) missed $$reason in $(1)"; exit 1; }; \
  done; \
  ! grep -q "^CHECK $(2) .* PASS" $(1) || { echo "$(2) passed $(1)"; exit 1; }

# $(1) log, $(2) check, $(3) verdict
flat_verdict = grep -qE "^CHECK $(2) func SS $(3)" $(1) || \
  { echo "$(2) did not give $(3) in $(1)"; grep -E '^(FAIL|CHECK)' $(1); exit 1; }

.PHONY: flat-timing-selftest clock-skew-selftest
flat-timing-selftest:
	@$(call flat_run,$(FLAT_TEST)/good.log,$(flat_good))
	@$(call flat_verdict,$(FLAT_TEST)/good.log,flat_timing,PASS)
	@$(call flat_run,$(FLAT_TEST)/bad.log,$(flat_bad))
	@$(call flat_expect,$(FLAT_TEST)/bad.log,flat_timing,setup hold link annotation unclocked)
	@$(call flat_run,$(FLAT_TEST)/missing.log,$(flat_good) \
	   FLAT_BANK_NETLIST=$(FLAT_CASE)/absent.v FLAT_BANK_SPEF=)
	@$(call flat_expect,$(FLAT_TEST)/missing.log,flat_timing,files parasitics unfinished)
	@$(call flat_run,$(FLAT_TEST)/section.log,$(flat_good) FLAT_BANK_SECTIONS='{Write path}')
	@$(call flat_expect,$(FLAT_TEST)/section.log,flat_timing,constraints)
	@$(call flat_run,$(FLAT_TEST)/timeout.log,$(flat_good),0.01)
	@$(call flat_expect,$(FLAT_TEST)/timeout.log,flat_timing,unfinished)
	@$(call flat_run,$(FLAT_TEST)/estimate.log,$(flat_good) FLAT_BANK_SPEF= ALLOW_NO_SPEF=1)
	@$(call flat_verdict,$(FLAT_TEST)/estimate.log,flat_timing,ESTIMATE)
	@echo "flat_timing passed the good case, gave an estimate without parasitics" \
	  "and rejected the bad ones: $$(cat $(FLAT_TEST)/bad.log $(FLAT_TEST)/missing.log \
	  $(FLAT_TEST)/section.log $(FLAT_TEST)/timeout.log | grep -c '^FAIL') faults"

clock-skew-selftest:
	@$(call flat_run,$(FLAT_TEST)/skew_good.log,$(flat_good))
	@$(call flat_verdict,$(FLAT_TEST)/skew_good.log,clock_skew,PASS)
	@$(call flat_run,$(FLAT_TEST)/skew_bad.log,$(flat_good) \
	   FLAT_BANK_NETLIST=$(FLAT_CASE)/bank_bad.v FLAT_BANK_SPEF=$(FLAT_CASE)/bank_bad.spef)
	@$(call flat_expect,$(FLAT_TEST)/skew_bad.log,clock_skew,skew_partition skew_hierarchy)
	@$(call flat_run,$(FLAT_TEST)/skew_ideal.log,$(flat_good) FLAT_IDEAL_CLOCKS=1)
	@$(call flat_expect,$(FLAT_TEST)/skew_ideal.log,clock_skew,clocks)
	@echo "clock_skew passed the good case and rejected the late bank clock and ideal clocks"
