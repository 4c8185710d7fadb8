# =============================================================================
# stitch.tcl  Top scan chains by location after global placement
# =============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

# Chains 0 to 30 on clk, 31 on ring_clk. Chains 32 to 127 belong to the
# banks and pass through the top unchanged.
set core_chains {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chains $chain
}
scan_stitch [dict create clk $core_chains ring_clk {31}] \
  $::env(RESULTS_DIR)/scan_chains.tsv 400
