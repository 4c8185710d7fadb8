# =============================================================================
# config.mk  ORFS settings of the bank partition
# =============================================================================

export PLATFORM          = asap7
export DESIGN_NAME       = dnlc_bank

export VERILOG_FILES     = $(sort $(wildcard rtl/*.sv))
export SDC_FILE         ?= constraints/dnlc_bank_func.sdc

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The SRAM views are typical only, so both corners list the same ones
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT      = LVT RVT SLVT

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# The flow's estimates read slews up to 6% under sign-off's extraction
# (scan_en's loads at 0.338 ns against the Liberty limit of 0.32 ns), so
# repairs aim 20% inside the slew and capacitance limits
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_REPEATABLE_BUILD  = 1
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

# Standard cells and the six SRAMs take 56% of a core 1.4 times as tall as
# it is wide, sized from the placed scan netlist. The scan swap comes after
# the floorplan, so a core sized by CORE_UTILIZATION from the synthesized
# cells placed at 60.5% (run bank_route_2, 9,131 um2 of cells and SRAMs in a
# core of 15,092 um2). At 56% those 9,131 um2 need 16,305 um2: 560 rows of
# 0.27 um (151.20 um) by 2,000 sites of 0.054 um (108.00 um), 16,330 um2 at
# 1.400:1. The margin is four rows all round, so the die is 110.16 x
# 153.36 um (16,894 um2) and the rows keep the die's 0.27 um grid, on which
# the SRAM columns are snapped.
export CORE_MARGIN       = 1.08
export DIE_AREA          = 0 0 110.16 153.36
export CORE_AREA         = 1.08 1.08 109.08 152.28

export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# Rows stop 2 um short of every macro. Between the two SRAM columns that
# leaves a channel with no rows, kept for the way-0 pins.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Scan flops replace the plain ones right after the floorplan
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/stitch.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SDC is read again after the tree is built. ORFS has unset SDC_FILE by
# then, so the path travels under a name of its own.
export DNLC_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock.tcl

# Repairs aim past the limits, since sign-off's extraction reads some paths
# worse than the flow's estimate. In run signoff_1 the bank queue's head
# into e3_name read +17.8 ps at global route and -19.5 ps at sign-off with a
# setup margin of 15 ps, and hold missed by 6.8 ps at FF with a margin of
# 8 ps. Flat timing across the hierarchy reads hold inside a partition a
# few picoseconds worse than the partition alone, which the hold margin
# also covers.
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 15

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export GDS_ALLOW_EMPTY = fakeram.*
