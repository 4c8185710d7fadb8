# =============================================================================
# clock.tcl  Timing repair after the top clock tree
# =============================================================================

# The tree builder has unset the SDC, and port delays that count from the
# mean clock arrival need the built tree, so the constraints are read again
# before the repair that the tree step skipped.
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib clock_leaves.tcl]

# The SRAM clock buffers join their nearest ungated register leaves, one
# level up, so that the SRAMs are clocked with the registers that write them
clock_attach_buffers $::dnlc_sram_clock_buffers
clock_lift_buffers $::dnlc_sram_clock_buffers 1

# Registers handed to a distant leaf buffer get one beside them
clock_split_far_sinks $::env(DNLC_LEAF_REACH)
detailed_placement

estimate_parasitics -placement
repair_clock_nets

# The banks' clock pins wait for the top's registers, less the banks' own
# insertion delay, so that the registers of both levels are clocked together
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_delay_partitions dnlc_bank clk $::env(BANK_VIEWS)/dnlc_bank_slow.lib BUFx4f_ASAP7_75t_L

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
