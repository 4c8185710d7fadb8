# =============================================================================
# own_checks.mk  Area, SLVT, channel and combined IR checks
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

BANK_FINAL_ODB   ?= $(BUILD)/dnlc_bank/results/asap7/dnlc_bank/base/6_final.odb
TOP_FINAL_ODB    ?= $(BUILD)/dnlc_top/results/asap7/dnlc_top/$(or $(TOP_VARIANT),base)/6_final.odb
BANK_SIGNOFF_DIR ?= $(BUILD)/signoff/dnlc_bank
TOP_SIGNOFF_DIR  ?= $(BUILD)/signoff/dnlc_top

# Nominal voltage of the typical ASAP7 Liberty, the corner of sign-off's IR
IR_SUPPLY ?= 0.7

OWN_ROAD = openroad -exit -no_init -threads 1

.PHONY: own-checks own-checks-bank own-checks-top ir-combined own-checks-selftest

own-checks: own-checks-bank own-checks-top ir-combined

# -----------------------------------------------------------------------------
# Final databases
# -----------------------------------------------------------------------------

own-checks-bank:
	CHECK_STAGE=final CHECK_BLOCK=dnlc_bank CHECK_ODB=$(BANK_FINAL_ODB) \
	  $(OWN_ROAD) scripts/check_floorplan.tcl

own-checks-top:
	CHECK_STAGE=final CHECK_BLOCK=dnlc_top CHECK_ODB=$(TOP_FINAL_ODB) CHECK_BANK_ODB=$(BANK_FINAL_ODB) \
	  $(OWN_ROAD) scripts/check_floorplan.tcl

# Reads the voltage files and the report of each level's sign-off run
ir-combined:
	IR_BANK_DB=$(BANK_FINAL_ODB) IR_TOP_DB=$(TOP_FINAL_ODB) \
	  IR_BANK_SIGNOFF=$(BANK_SIGNOFF_DIR) IR_TOP_SIGNOFF=$(TOP_SIGNOFF_DIR) IR_SUPPLY=$(IR_SUPPLY) \
	  $(OWN_ROAD) scripts/ir_combined.tcl

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

OWN_CASES    = tests/cases
OWN_SELFTEST = $(BUILD)/selftest/own_checks
OWN_LEFS     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,\
                 asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# A planted case must fail, on exactly the items listed for it and, where a
# pattern is given, with that message.
# $(1) case, $(2) file of the planted items, $(3) command, $(4) pattern
define planted
	@if $(3) > $(OWN_SELFTEST)/$(1).log 2>&1; then \
	  echo "$(1): the planted faults passed"; exit 1; fi
	@awk '$$1 == "FAIL" { print $$2 }' $(OWN_SELFTEST)/$(1).log | sort -u > $(OWN_SELFTEST)/$(1).found
	@sort -u $(2) | cmp -s - $(OWN_SELFTEST)/$(1).found || \
	  { echo "$(1): failed on [$$(tr '\n' ' ' < $(OWN_SELFTEST)/$(1).found)], planted [$$(tr '\n' ' ' < $(2))]"; \
	    exit 1; }
	$(if $(4),@grep -qE '^FAIL +$(4)' $(OWN_SELFTEST)/$(1).log || \
	  { echo "$(1): no FAIL line matches '$(4)'"; exit 1; })
	@echo "$(1): rejected for the planted faults ($$(grep -c '^FAIL' $(OWN_SELFTEST)/$(1).log) FAIL lines)"
endef

IR_CASE   = $(OWN_CASES)/ir_combined
IR_PLANTS = IR_LEFS="$(OWN_LEFS) $(IR_CASE)/dnlc_bank.lef" \
            IR_BANK_DB=$(IR_CASE)/bank.def IR_TOP_DB=$(IR_CASE)/top.def IR_SUPPLY=0.7

AREA_CASE = $(OWN_CASES)/check_floorplan
AREA_LEFS = CHECK_LEFS="$(OWN_LEFS) $(AREA_CASE)/dnlc_bank.lef"

# The broken files are copies of the good bank files with one change each:
# a renamed column, and a line cut short.
own-checks-selftest:
	@rm -rf $(OWN_SELFTEST)
	@mkdir -p $(OWN_SELFTEST)/header $(OWN_SELFTEST)/short
	@cp -r $(IR_CASE)/bank $(OWN_SELFTEST)/header/bank
	@cp -r $(IR_CASE)/bank $(OWN_SELFTEST)/short/bank
	@sed -i '1s/X location/X/' $(OWN_SELFTEST)/header/bank/ir/VDD.voltage.csv
	@sed -i '3s/,[^,]*$$//' $(OWN_SELFTEST)/short/bank/ir/VSS.voltage.csv
	@echo input > $(OWN_SELFTEST)/input.txt
	$(call planted,ir_drops,$(IR_CASE)/expected_failures.txt,\
	  $(IR_PLANTS) IR_BANK_SIGNOFF=$(IR_CASE)/bank IR_TOP_SIGNOFF=$(IR_CASE)/top \
	  $(OWN_ROAD) scripts/ir_combined.tcl)
	$(call planted,ir_header,$(OWN_SELFTEST)/input.txt,\
	  $(IR_PLANTS) IR_BANK_SIGNOFF=$(OWN_SELFTEST)/header/bank IR_TOP_SIGNOFF=$(IR_CASE)/top \
	  $(OWN_ROAD) scripts/ir_combined.tcl,input .*VDD.voltage.csv has the header)
	$(call planted,ir_short_line,$(OWN_SELFTEST)/input.txt,\
	  $(IR_PLANTS) IR_BANK_SIGNOFF=$(OWN_SELFTEST)/short/bank IR_TOP_SIGNOFF=$(IR_CASE)/top \
	  $(OWN_ROAD) scripts/ir_combined.tcl,input .*VSS.voltage.csv line 3 is not)
	$(call planted,area_bank,$(AREA_CASE)/final_bank_failures.txt,\
	  CHECK_STAGE=final CHECK_BLOCK=dnlc_bank CHECK_DEF=$(AREA_CASE)/final_bank.def $(AREA_LEFS) \
	  $(OWN_ROAD) scripts/check_floorplan.tcl)
	$(call planted,area_top,$(AREA_CASE)/final_top_failures.txt,\
	  CHECK_STAGE=final CHECK_BLOCK=dnlc_top CHECK_DEF=$(AREA_CASE)/final_top.def \
	  CHECK_BANK_DEF=$(AREA_CASE)/final_bank.def $(AREA_LEFS) \
	  $(OWN_ROAD) scripts/check_floorplan.tcl)
