# =============================================================================
# clock.tcl  Timing repair after the bank's clock tree
# =============================================================================

# The tree builder has unset the SDC, and port delays that count from the
# mean clock arrival need the built tree, so the constraints are read again
# before the repair that the tree step skipped.
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

# The SRAM clock buffers join their nearest ungated register leaves, one
# level up. On the leaf itself the SRAMs were clocked 370 to 388 ps after the
# clock pin at SS, behind registers at 303 to 351 ps (run bank_route_4), so
# the spread over the partition's sinks was 85 ps against 80.
clock_attach_buffers $::dnlc_sram_clock_buffers
clock_lift_buffers $::dnlc_sram_clock_buffers 1
estimate_parasitics -placement
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Upper tree on the M5 pairs
#
# Clock cells that drive other clock cells are centred on an M5 pair and
# fixed there. The limit of 6 um lets a cell whose nearest pair is taken in
# its row go to the next one.
report_clock_latency -scenes slow
clock_buffers_to_straps M5 6
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow

# Hold repair may add buffers up to 30% of the instances, above the
# default of 20%, so that a margin of a few picoseconds over every scan link
# does not stop it (RSZ-0060)
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
