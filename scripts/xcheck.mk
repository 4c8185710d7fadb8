# =============================================================================
# xcheck.mk  Four-state simulation of dnlc_top outputs after reset
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

XCHECK_DESIGN   ?= designs/dnlc_top.json
XCHECK_BENCH    ?= tb/dnlc_xcheck_tb.sv
XCHECK_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_WORK     ?= $(BUILD)/xcheck
XCHECK_PLUSARGS ?=

XCHECK_VVP = $(XCHECK_WORK)/dnlc_xcheck.vvp

# Runs without a reset and the output that each must name
XCHECK_BAD_RUNS = core_reset_cycles:lkp_ready ring_reset_cycles:ring_out_valid

.PHONY: xcheck xcheck-compile xcheck-selftest

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

# Icarus cannot simulate concurrent assertions, so -gsupported-assertions
# drops the RTL's assert property statements and keeps its immediate ones.
# A macro whose RTL is not in the file list takes its model from tb/models.
# The clock gate is the kit cell, from the kit's own Verilog model.
xcheck-compile:
	@mkdir -p $(XCHECK_WORK)
	@rm -f $(XCHECK_VVP)
	@rtl=$$(jq -er '.files[]' $(XCHECK_DESIGN)) && \
	models=$$(jq -er '.files as $$f | .macros[] | select(("rtl/" + . + ".sv") as $$p | $$f | any(.[]; . == $$p) | not) | "tb/models/" + . + ".sv"' $(XCHECK_DESIGN)) || \
	  { echo "FAIL xcheck: cannot read the file lists of $(XCHECK_DESIGN)"; exit 1; }; \
	for file in $$rtl $$models $(XCHECK_CELLS) $(XCHECK_BENCH); do \
	  test -f $$file || { echo "FAIL xcheck: missing $$file"; exit 1; }; \
	done; \
	iverilog -g2012 -gsupported-assertions -s dnlc_xcheck_tb -o $(XCHECK_VVP) \
	  $$rtl $$models $(XCHECK_CELLS) $(XCHECK_BENCH) > $(XCHECK_WORK)/compile.log 2>&1; \
	status=$$?; \
	grep -v '^$(XCHECK_CELLS):' $(XCHECK_WORK)/compile.log; \
	if [ $$status -ne 0 ] || [ ! -s $(XCHECK_VVP) ]; then \
	  echo "FAIL xcheck: Icarus cannot compile the design (see $(XCHECK_WORK)/compile.log)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Immediate assertions of the RTL report as "ERROR: file:line" and fail the
# run too.
xcheck: xcheck-compile
	@vvp -n $(XCHECK_VVP) $(XCHECK_PLUSARGS) > $(XCHECK_WORK)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR cycle|FAIL|PASS|xcheck:)' $(XCHECK_WORK)/xcheck.log; \
	assertions=$$(grep -c '^ERROR: ' $(XCHECK_WORK)/xcheck.log); \
	if [ $$assertions -ne 0 ]; then \
	  echo "FAIL xcheck: $$assertions failed RTL assertions, first $$(grep -m1 '^ERROR: ' $(XCHECK_WORK)/xcheck.log)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS xcheck' $(XCHECK_WORK)/xcheck.log; then \
	  echo "FAIL xcheck: see $(XCHECK_WORK)/xcheck.log"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Each bad run leaves one reset out, and must fail with its output unknown
# from the first clk edge that the bench checks
xcheck-selftest: xcheck-compile
	@for run in $(XCHECK_BAD_RUNS); do \
	  plusarg=$${run%%:*}; port=$${run##*:}; log=$(XCHECK_WORK)/selftest_$$plusarg.log; \
	  vvp -n $(XCHECK_VVP) +$$plusarg=0 > $$log 2>&1 && \
	    { echo "FAIL xcheck-selftest: the run with +$$plusarg=0 passed"; exit 1; }; \
	  grep -q '^PASS xcheck' $$log && \
	    { echo "FAIL xcheck-selftest: the run with +$$plusarg=0 printed PASS"; exit 1; }; \
	  grep -qE "^FAIL xcheck: $$port unknown at [0-9]+ clk edges, first at cycle 0$$" $$log || \
	    { echo "FAIL xcheck-selftest: the run with +$$plusarg=0 did not fail on $$port"; exit 1; }; \
	  echo "xcheck rejected +$$plusarg=0: $$(grep -m1 "^FAIL xcheck: $$port " $$log | sed 's/^FAIL xcheck: //')"; \
	done
	@echo "PASS xcheck-selftest: $(words $(XCHECK_BAD_RUNS)) runs without reset rejected"
