# =============================================================================
# config.mk  ORFS settings of the top level
# =============================================================================

export PLATFORM          = asap7
export DESIGN_NAME       = dnlc_top

export VERILOG_FILES     = $(sort $(wildcard rtl/*.sv))
export SDC_FILE         ?= constraints/dnlc_top_func.sdc

# Views of the hardened bank, from its own run
export BANK_VIEWS       ?= build/dnlc_bank/results/asap7/dnlc_bank/base

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(BANK_VIEWS)/dnlc_bank.lef
export SRAM_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Slang elaborates the black-boxed bank far enough to need its SRAMs, so
# Yosys gets their views too
export ADDITIONAL_LIBS   = $(SRAM_LIBS) \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT first, so flops and clock buffers are LVT. Synthesis maps to LVT and
# RVT only: ABC, mapping for delay, gave 29% of the cells SLVT, most of them
# on paths with slack to spare, and the top exceeded the SLVT limit of 25%
# after placement. SLVT logic cells are loaded for OpenROAD alone, so that
# repair_timing swaps a cell to SLVT only on a path that fails. The flops
# stay LVT, since their SLVT view is not loaded.
export ASAP7_USE_VT      = LVT RVT
SLVT_SLOW_LIB_FILES      = $(subst PLACEHOLDER,SL,$(filter-out %_SEQ_PLACEHOLDERVT_SS_nldm_220123.lib,$(WC_NLDM_LIB_FILES_T)))
SLVT_FAST_LIB_FILES      = $(subst PLACEHOLDER,SL,$(filter-out %_SEQ_PLACEHOLDERVT_FF_nldm_220123.lib,$(BC_NLDM_LIB_FILES_T)))
export ADDITIONAL_GDS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                           $(BANK_VIEWS)/6_final.gds

# The SRAM views are typical only, so both corners list the same ones
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIB_FILES) $(SRAM_LIBS) $(BANK_VIEWS)/dnlc_bank_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIB_FILES) $(SRAM_LIBS) $(BANK_VIEWS)/dnlc_bank_fast.lib

# M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# The flow's estimates read slews up to 6% under sign-off's extraction
# (scan_en's loads at 0.338 ns against the Liberty limit of 0.32 ns), so
# repairs aim 20% inside the slew and capacitance limits
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The bank is a black box here, with the ports of its RTL
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_REPEATABLE_BUILD  = 1
export SYNTH_BLACKBOXES        = dnlc_bank
export SYNTH_CANONICALIZE_TCL  = $(DESIGN_DIR)/canonicalize.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ORFS reads the SDC through a one-line wrapper, from which it cannot take
# the clock period that ABC maps for
export ABC_CLOCK_PERIOD_IN_PS  = 937.5

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The spine is sized for its cells and for its widest horizontal cut
# (specification, section 8.5). At 56 um the first global route of the top
# (run top_trial_1) overflowed in 13,766 places, all of them horizontal and
# within 40 um of the die's middle, where the name store blocks M1 to M4
# beside the channel. The scan flops and the repairs had brought the spine's
# rows to 66%. At 72 um they are at about half.
export DNLC_SPINE_WIDTH    = 72.0

# The channel between the bank rows carries the 341 ring and scan wires from
# the east edge on M2, M4 and M6. At 8 um (7.7 um on the 0.192 um grid) they
# take 78% of its free tracks; at 9.6 um (9.46 um placed) 64%, and the die
# stays within its area goal (specification, section 8.5).
export DNLC_ROW_CHANNEL    = 9.6

# Height of the strip under the spine SRAMs, for the miss and fill port
# wires
export DNLC_SRAM_FLOOR     = 12.0

# Gap between a bank and the die edge
export DNLC_EDGE_GAP       = 2.0

# Die from the bank's outline: two banks and the spine across, two banks and
# the channel down, and the edge gap all round
export DIE_AREA  = $(shell awk -v spine=$(DNLC_SPINE_WIDTH) -v gap=$(DNLC_EDGE_GAP) \
                     -v channel=$(DNLC_ROW_CHANNEL) '/^ *SIZE/ { printf "0 0 %.3f %.3f", \
                     2 * $$2 + spine + 2 * gap, 2 * $$4 + channel + 2 * gap; exit }' \
                     $(BANK_VIEWS)/dnlc_bank.lef 2>/dev/null)
export CORE_AREA = $(shell echo $(DIE_AREA) | awk '{ printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08 }')

export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# The row halo is as wide as the edge gap, so the only rows are those of
# the spine and the channel
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/stitch.tcl

# The logic that serves all four banks gathers at the die's middle, where
# the global route of run top_trial_2 ran fullest. The spine's rows are
# about half full, so a lower target spreads it.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# A site of padding on each side of every cell, in the global placement and
# in each legalization after it, the ECO's too. The detailed route of run
# top_route_9 stalled on 23 markers at spots where cells abut without a gap
# in bins of the spine filled to 0.69 to 0.96 after the tree and the hold
# repair, against 0.44 on average. On that run's netlist the padded
# placement's fullest 8 um bin fell from 0.66 to 0.61 (run top_route_10).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SDC is read again after the tree is built. ORFS has unset SDC_FILE by
# then, so the path travels under a name of its own.
export DNLC_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock.tcl

# The tree builder's buffers go up to BUFx12f. With every buffer allowed it
# put 1,592 BUFx24_ASAP7_75t_L on the top's tree, up to 20 in an 8 um bin of
# the miss table where the detailed route of run top_route_9 stalled, and
# one of them was the top's worst clock cell in the drop re-solved in run
# top_route_7. On top_route_9's placement this list left 515 buffers of
# BUFx12f and over and the fullest bins there at 0.64 instead of 0.75, for
# 3 ps of setup and a hold miss of 15 ps at one scan link that the repairs
# after the tree still take (runs top_route_9 and top_route_10).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# A few picoseconds of hold margin, for flat timing across the hierarchy.
# With 10 ps, the scan links between neighbouring flops, most of them a
# little under that, took a buffer each and ran out of buffers (RSZ-0060).
# At 4 ps sign-off still read hold 9.2 ps short at FF (run signoff_1). The
# SRAMs, whose write pins took 3,114 of the 7,554 hold buffers, are now
# clocked with their writers, which leaves room for 8 ps.
export HOLD_SLACK_MARGIN      = 8

# A register more than this many um from its leaf buffer gets a buffer of
# its own leaf's master beside it. The tree builder handed the fill queue's
# registers at the die's south edge to a leaf buffer 60 to 75 um away (run
# signoff_1, 118.5 ps of clock slew at TT against 60). At 35 um the flow's
# slow-corner estimate still read 43 ps on such a leaf.
export DNLC_LEAF_REACH        = 25

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The global route must end without overflow, or the run stops before
# detailed routing. The clock trunk keeps its non-default rule.
export PRE_GLOBAL_ROUTE_TCL         = $(DESIGN_DIR)/route_pre.tcl

# The repairs use SLVT cells, whose rows need SLVT fillers too (DPL-0050).
# The platform appends the RVT ones.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export GLOBAL_ROUTE_ARGS           = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The detailed route ends at its iteration 5, after six passes. With the
# double-spaced rule on every gated tree, the first five passes took run
# top_route_10 to 49 markers in 126 minutes and each pass after them 10 to
# 15 minutes for a few markers (top_route_9: 23 after nine passes, 4 h
# 15 min without a database), and a route stopped by hand writes nothing.
# With the rule on the trunk only, the six passes ended without a marker in
# 47 minutes. Markers left after the last pass go to the ECO stage, which
# routes their nets again from new guides.
export DETAILED_ROUTE_END_ITERATION = 5

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# The fakeregfile has no layout
export GDS_ALLOW_EMPTY = fake.*
