# =============================================================================
# route_pre.tcl  Clock nets on default rules before global routing
# =============================================================================

# In the congested middle, the global router spends ten iterations on each
# batch of clock nets whose double-spaced rule it gives up. The rules go
# before it starts.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "route_pre: $count nets back on the default rule"
