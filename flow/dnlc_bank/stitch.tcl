# =============================================================================
# stitch.tcl  Bank scan chains by location after global placement
# =============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

# Chains 0 to 22 on clk, 23 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains $chain
}
scan_stitch [dict create clk $core_chains ring_clk {23}] \
  $::env(RESULTS_DIR)/scan_chains.tsv 400
