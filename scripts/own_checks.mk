# =============================================================================
# own_checks.mk  Area, SLVT, channel and combined IR checks, IR maps
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

BANK_FINAL_ODB   ?= $(BUILD)/dnlc_bank/results/asap7/dnlc_bank/$(or $(BANK_ABSTRACT_VARIANT),eco)/6_final.odb
TOP_FINAL_ODB    ?= $(BUILD)/dnlc_top/results/asap7/dnlc_top/$(or $(TOP_VARIANT),base)/6_final.odb
BANK_SIGNOFF_DIR ?= $(BUILD)/signoff/dnlc_bank
TOP_SIGNOFF_DIR  ?= $(BUILD)/signoff/dnlc_top

# Nominal voltage of the typical ASAP7 Liberty, the corner of sign-off's IR
IR_SUPPLY ?= 0.7

IR_TABLES ?= $(BUILD)/signoff/ir_combined
IR_BUMPS  ?= signoff/dnlc_top.bumps.toml
IR_IMAGES ?= doc/images
IR_WORST  ?= $(BUILD)/signoff/ir_worst.txt

OWN_ROAD = openroad -exit -no_init -threads 1

.PHONY: own-checks own-checks-bank own-checks-top ir-combined ir-maps own-checks-selftest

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

# Reads the voltage files and the report of each level's sign-off run, and
# leaves a table of every instance's drops for the maps
ir-combined:
	rm -rf $(IR_TABLES)
	IR_BANK_DB=$(BANK_FINAL_ODB) IR_TOP_DB=$(TOP_FINAL_ODB) \
	  IR_BANK_SIGNOFF=$(BANK_SIGNOFF_DIR) IR_TOP_SIGNOFF=$(TOP_SIGNOFF_DIR) IR_SUPPLY=$(IR_SUPPLY) \
	  IR_TABLES=$(IR_TABLES) $(OWN_ROAD) scripts/ir_combined.tcl

# The maps are drawn from the tables of the last ir-combined run, which are
# written whether its limits pass or not. They are not a prerequisite,
# because a failed check must still leave its maps.
ir-maps:
	python3 scripts/ir_map.py --bumps $(IR_BUMPS) --images $(IR_IMAGES) --worst $(IR_WORST) \
	  $(IR_TABLES)/VDD.csv $(IR_TABLES)/VSS.csv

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

MAP_CASE   = $(OWN_CASES)/ir_map
MAP_TABLES = $(OWN_SELFTEST)/tables
MAP_RUN    = python3 scripts/ir_map.py --bumps $(MAP_CASE)/bumps.toml --images $(OWN_SELFTEST)/maps \
             --worst $(OWN_SELFTEST)/ir_worst.txt

AREA_CASE = $(OWN_CASES)/check_floorplan
AREA_LEFS = CHECK_LEFS="$(OWN_LEFS) $(AREA_CASE)/dnlc_bank.lef"

# The broken files are copies of the good bank files with one change each:
# a renamed column, and a line cut short. The maps read the tables that the
# first case writes, whole and with a line cut short or a column left out,
# and a copy of its first lines with a letter O in a drop.
own-checks-selftest:
	@rm -rf $(OWN_SELFTEST)
	@mkdir -p $(OWN_SELFTEST)/header $(OWN_SELFTEST)/short
	@cp -r $(IR_CASE)/bank $(OWN_SELFTEST)/header/bank
	@cp -r $(IR_CASE)/bank $(OWN_SELFTEST)/short/bank
	@sed -i '1s/X location/X/' $(OWN_SELFTEST)/header/bank/ir/VDD.voltage.csv
	@sed -i '3s/,[^,]*$$//' $(OWN_SELFTEST)/short/bank/ir/VSS.voltage.csv
	@echo input > $(OWN_SELFTEST)/input.txt
	$(call planted,ir_drops,$(IR_CASE)/expected_failures.txt,\
	  $(IR_PLANTS) IR_BANK_SIGNOFF=$(IR_CASE)/bank IR_TOP_SIGNOFF=$(IR_CASE)/top IR_TABLES=$(MAP_TABLES) \
	  $(OWN_ROAD) scripts/ir_combined.tcl)
	@$(MAP_RUN) $(MAP_TABLES)/VDD.csv $(MAP_TABLES)/VSS.csv > $(OWN_SELFTEST)/ir_map.log 2>&1 || \
	  { echo "ir_map: the good tables failed"; cat $(OWN_SELFTEST)/ir_map.log; exit 1; }
	@test -s $(OWN_SELFTEST)/maps/dnlc_top_ir_vdd.png && test -s $(OWN_SELFTEST)/maps/dnlc_top_ir_vss.png || \
	  { echo "ir_map: no map written"; exit 1; }
	@diff $(MAP_CASE)/expected_worst.txt $(OWN_SELFTEST)/ir_worst.txt || \
	  { echo "ir_map: the worst instances differ from $(MAP_CASE)/expected_worst.txt"; exit 1; }
	@echo "ir_map: maps and worst instances of the good tables"
	@mkdir -p $(OWN_SELFTEST)/map_short $(OWN_SELFTEST)/map_column
	@sed '9s/,[^,]*$$//' $(MAP_TABLES)/VSS.csv > $(OWN_SELFTEST)/map_short/VSS.csv
	@sed -E '/^#/!s/^(([^,]*,){9})[^,]*,/\1/' $(MAP_TABLES)/VDD.csv > $(OWN_SELFTEST)/map_column/VDD.csv
	$(call planted,map_short_line,$(OWN_SELFTEST)/input.txt,\
	  $(MAP_RUN) $(MAP_TABLES)/VDD.csv $(OWN_SELFTEST)/map_short/VSS.csv,input .*VSS.csv line 9 has 10 fields)
	$(call planted,map_column,$(OWN_SELFTEST)/input.txt,\
	  $(MAP_RUN) $(OWN_SELFTEST)/map_column/VDD.csv $(MAP_TABLES)/VSS.csv,input .*VDD.csv has the header)
	$(call planted,map_number,$(OWN_SELFTEST)/input.txt,\
	  $(MAP_RUN) $(MAP_CASE)/bad_number/VDD.csv $(MAP_TABLES)/VSS.csv,input .*VDD.csv line 11: .12.O000. is not a number)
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
