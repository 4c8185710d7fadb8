# =============================================================================
# clock.tcl  Timing repair after the top clock tree
# =============================================================================

# The tree builder has unset the SDC, and port delays that count from the
# mean clock arrival need the built tree, so the constraints are read again
# before the repair that the tree step skipped.
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib clock_leaves.tcl]

# The SRAM clock buffers join their nearest ungated register leaves and then
# move four levels up, to the root of the register tree. A level up, the
# SRAMs were clocked about with their writers at SS but 100 ps after the
# gated ones at FF, and with the macro's 50 ps of hold their write inputs
# took 2,686 of the tree's 5,328 hold buffers (run top_route_9). Their
# writes have over 500 ps of setup slack.
clock_attach_buffers $::dnlc_sram_clock_buffers
clock_lift_buffers $::dnlc_sram_clock_buffers 4

# Leaf buffers far from their registers move to them, or hand the distant
# ones to small buffers beside them
clock_split_far_sinks $::env(DNLC_LEAF_REACH) BUFx4f_ASAP7_75t_L
detailed_placement

estimate_parasitics -placement
repair_clock_nets

# Gated groups that the tree clocks late move up the tree, those that it
# clocks early wait for the mean of the top's registers, and then the banks'
# clock pins wait for it too, less the banks' own insertion delay, so that
# the registers of both levels are clocked together
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_lift_late_gates 15
clock_balance_gates BUFx4f_ASAP7_75t_L 15
clock_delay_partitions dnlc_bank clk $::env(BANK_VIEWS)/dnlc_bank_slow.lib BUFx4f_ASAP7_75t_L

# The banks' ring_clk pins likewise wait for the mean of the top's ring_clk
# registers. Undelayed, ring_clk spread over 203.5 ps across the hierarchy
# at SS (own clock skew check on the ECO stage's result of run
# top_route_10, limit 100 ps), the banks' ring registers at 376 to 460 ps.
clock_delay_partitions dnlc_bank ring_clk $::env(BANK_VIEWS)/dnlc_bank_slow.lib BUFx4f_ASAP7_75t_L

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair may add buffers up to 30% of the instances, above the
# default of 20%, so that a margin of a few picoseconds over every scan link
# does not stop it (RSZ-0060)
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
