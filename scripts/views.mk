# =============================================================================
# views.mk  Hand-off views of the bank and the top
# =============================================================================

BUILD              ?= build
VIEWS              ?= $(BUILD)/views
VIEWS_WORK         ?= $(BUILD)/views_work
VIEWS_LIST         ?= scripts/views.list
VIEWS_BANK_RESULTS ?= $(bank_VIEWS)
VIEWS_TOP_RESULTS  ?= $(top_FINAL)

# The views follow the stamps of the stages that they are taken from, so
# make brings those stages up to date first. With both set empty, the views
# are taken from the results folders as they stand and no stage is run.
VIEWS_BANK_STAGES  ?= $(bank_FINAL_STAGE) $(bank_STAMPS)/abstract.done
VIEWS_TOP_STAGES   ?= $(top_STAMPS)/$(if $(filter $(TOP_ECO_VARIANTS),$(TOP_VARIANT)),$(TOP_VARIANT),finish).done

# The block settings come from flow/flow.mk, which must be read first
ifeq ($(strip $(VIEWS_BANK_RESULTS)),)
$(error views.mk needs the block settings of flow/flow.mk: include it after that file)
endif

views_bank  = $(VIEWS)/dnlc_bank
views_top   = $(VIEWS)/dnlc_top
VIEWS_FILES = $(addprefix $(VIEWS)/,$(shell awk '!/^\#/ && NF { print $$1 "/" $$4 }' $(VIEWS_LIST)))

.PHONY: views views-selftest clean-views

# -----------------------------------------------------------------------------
# Copies of the final and abstract results
# -----------------------------------------------------------------------------

$(addprefix $(VIEWS_BANK_RESULTS)/,6_final.odb 6_final.gds 6_final.v dnlc_bank.lef \
  dnlc_bank_slow.lib dnlc_bank_typical.lib dnlc_bank_fast.lib): $(VIEWS_BANK_STAGES)
$(addprefix $(VIEWS_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v): $(VIEWS_TOP_STAGES)

views_copy = mkdir -p $(@D) && cp $< $@.part && mv $@.part $@

$(views_bank)/dnlc_bank.gds: $(VIEWS_BANK_RESULTS)/6_final.gds
	$(views_copy)

$(views_bank)/dnlc_bank.v: $(VIEWS_BANK_RESULTS)/6_final.v
	$(views_copy)

$(views_bank)/dnlc_bank.lef: $(VIEWS_BANK_RESULTS)/dnlc_bank.lef
	$(views_copy)

# The bank's timing views are those that the top is built and signed off
# with, written one corner a session by the abstract stage
$(views_bank)/dnlc_bank_%.lib: $(VIEWS_BANK_RESULTS)/dnlc_bank_%.lib
	$(views_copy)

$(views_top)/dnlc_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(views_copy)

$(views_top)/dnlc_top.v: $(VIEWS_TOP_RESULTS)/6_final.v
	$(views_copy)

# The constraints of both modes, as sign-off reads them
$(views_bank)/%.sdc: constraints/%.sdc
	$(views_copy)

$(views_top)/%.sdc: constraints/%.sdc
	$(views_copy)

# -----------------------------------------------------------------------------
# Views written from the final databases
# -----------------------------------------------------------------------------

# One OpenROAD session a view, in the block's own ORFS setting. Its logs go
# to VIEWS_WORK, so that the block's own run folder is left alone.
# $(1) block, $(2) name of the log
views_road = $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)/$(1)) \
               $(views_$(1)_settings) run RUN_SCRIPT=$(abspath scripts/write_views.tcl) \
               RUN_LOG_NAME_STEM=views_$(2) VIEWS_OUT=$(abspath $@.part)

# The top's own setting has slow and fast corners only. Its typical list is
# made as the other two are: platform cells, SLVT logic cells without flops,
# the SRAMs, and the bank's view of that corner.
views_dnlc_top_settings = BANK_VIEWS=$(abspath $(VIEWS_BANK_RESULTS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(BANK_VIEWS)/dnlc_bank_typical.lib \
    $$(subst PLACEHOLDER,SL,$$(filter-out %_SEQ_PLACEHOLDERVT_TT_nldm_220123.lib,$$(TC_NLDM_LIB_FILES_T)))'

VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(views_bank)/dnlc_bank.spef: $(VIEWS_BANK_RESULTS)/6_final.odb $(VIEWS_RCX_RULES) scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call views_road,dnlc_bank,spef) VIEWS_STEP=spef VIEWS_ODB=$(abspath $<)
	mv $@.part $@

$(views_top)/dnlc_top.spef: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_RCX_RULES) scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call views_road,dnlc_top,spef) VIEWS_STEP=spef VIEWS_ODB=$(abspath $<)
	mv $@.part $@

$(views_top)/dnlc_top.lef: $(VIEWS_TOP_RESULTS)/6_final.odb scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call views_road,dnlc_top,lef) VIEWS_STEP=lef VIEWS_ODB=$(abspath $<)
	mv $@.part $@

# One corner a session, timed on the views' own SPEF, from the functional
# SDC without a driving cell on the clock ports
$(views_top)/dnlc_top_%.lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(views_top)/dnlc_top.spef \
                             $(VIEWS_BANK_RESULTS)/dnlc_bank_%.lib scripts/write_views.tcl \
                             constraints/dnlc_top_func.sdc constraints/dnlc_top_common.sdc
	@mkdir -p $(@D)
	$(call views_road,dnlc_top,liberty_$*) VIEWS_STEP=liberty CORNERS=$* \
	  VIEWS_ODB=$(abspath $<) VIEWS_SPEF=$(abspath $(views_top)/dnlc_top.spef) \
	  VIEWS_SDC=$(abspath constraints/dnlc_top_func.sdc)
	mv $@.part $@

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

# A view that is missing, empty or not in the table fails the manifest, and
# no manifest is then left behind.
# $(1) views table, $(2) views folder
views_manifest = commit=$$(git rev-parse HEAD) && \
  if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi && \
  python3 scripts/views_manifest.py --list $(1) --views $(2) --commit $$commit

views: $(VIEWS_FILES)
	@$(call views_manifest,$(VIEWS_LIST),$(VIEWS))

clean-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# The complete case must pass with a checksum for each view. The same views
# with one removed, one emptied and one stray file added must fail for those
# three reasons, and leave no manifest.
VIEWS_CASE = tests/cases/views
VIEWS_TEST = $(BUILD)/selftest/views

views-selftest:
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST) && cp -r $(VIEWS_CASE)/case $(VIEWS_TEST)/
	@$(call views_manifest,$(VIEWS_CASE)/views.list,$(VIEWS_TEST)) > $(VIEWS_TEST)/good.log 2>&1 || \
	  { cat $(VIEWS_TEST)/good.log; echo "views manifest rejected the complete case"; exit 1; }
	@expected=$$(grep -cv '^#\|^ *$$' $(VIEWS_CASE)/views.list); \
	  rows=$$(tail -n +2 $(VIEWS_TEST)/MANIFEST.tsv | wc -l); \
	  [ "$$rows" -eq "$$expected" ] || \
	    { echo "views manifest lists $$rows views, not $$expected"; exit 1; }
	@tail -n +2 $(VIEWS_TEST)/MANIFEST.tsv | awk -F'\t' '{ print $$6 "  $(VIEWS_TEST)/" $$4 }' | \
	  sha256sum --check --quiet || { echo "views manifest checksums disagree with sha256sum"; exit 1; }
	@rm $(VIEWS_TEST)/case/timing_ff.txt
	@: > $(VIEWS_TEST)/case/parasitics.txt
	@echo "left over" > $(VIEWS_TEST)/case/stray.txt
	@if $(call views_manifest,$(VIEWS_CASE)/views.list,$(VIEWS_TEST)) > $(VIEWS_TEST)/bad.log 2>&1; then \
	  echo "views manifest passed a missing view"; exit 1; fi
	@for fault in "missing .*/timing_ff.txt" "empty .*/parasitics.txt" "unlisted .*/stray.txt"; do \
	  grep -qE "^FAIL +$$fault$$" $(VIEWS_TEST)/bad.log || \
	    { cat $(VIEWS_TEST)/bad.log; echo "views manifest missed: $$fault"; exit 1; }; done
	@[ ! -e $(VIEWS_TEST)/MANIFEST.tsv ] || { echo "views manifest left a manifest beside faults"; exit 1; }
	@echo "views manifest passed the complete case and rejected the planted one:" \
	  "$$(grep -c '^FAIL' $(VIEWS_TEST)/bad.log) faults"
