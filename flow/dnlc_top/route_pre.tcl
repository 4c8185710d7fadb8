# =============================================================================
# route_pre.tcl  Non-default rule on the clock trunk only, before routing
# =============================================================================

# The tree builder gives the root net of every tree it builds a
# double-spaced rule, and at the top it builds one behind each of some 200
# clock gates. Of the 444 nets on the rule in run top_route_10, 78 belonged
# to the miss table's entries, whose root nets each span about 70 um of the
# spine across the same registers. Of the 42 markers left after six passes
# of that run's detailed route, 31 lay in the miss table and 23 on nets
# behind clock gates, 22 of them the miss table entries' clock nets.
# The rule is kept on the trunk, the nets from the clock ports to the clock
# gates and the partition pins, and taken off every net behind a clock gate.
# Run top_route_1 took it off everywhere to let an overflowing global route
# finish.

set block [ord::get_db_block]

# Nets behind a net, through the tree's buffers and inverters
proc route_pre_subtree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match *INV* $master]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[route_pre_subtree $out]
      }
    }
  }
  return $nets
}

set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  foreach net [route_pre_subtree $gclk] {
    dict set gated [$net getName] $net
  }
}

set kept 0
set dropped 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[dict exists $gated [$net getName]]} {
    $net setNonDefaultRule NULL
    incr dropped
  } else {
    puts "route_pre: [$net getName] on [$rule getName]"
    incr kept
  }
}
puts "route_pre: $kept nets keep a non-default rule, $dropped behind clock gates lose it"
