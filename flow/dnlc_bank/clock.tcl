# =============================================================================
# clock.tcl  Timing repair after the bank's clock tree
# =============================================================================

# The tree builder has unset the SDC, and port delays that count from the
# mean clock arrival need the built tree, so the constraints are read again
# before the repair that the tree step skipped.
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

# SRAM clock pins back, on the register tree. A pin up to 40 um from its
# leaf's driver slows that leaf's edges (73 ps at TT against the limit of
# 60 ps), so long clock wires are buffered again.
clock_attach_macros $::dnlc_detached_srams
estimate_parasitics -placement
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
