# =============================================================================
# clock_skew.tcl  Clock arrival spread over every register clock pin
# =============================================================================

# Sourced by flat_timing.tcl once the flat design is timed
set skew(partition_ps) [setting FLAT_SKEW_PARTITION_PS 80]
set skew(hierarchy_ps) [setting FLAT_SKEW_HIERARCHY_PS 100]
set skew(clocks)       [setting FLAT_SKEW_CLOCKS {clk ring_clk}]

proc spread {domain key} {
  return [expr {[dict get $domain max_$key] - [dict get $domain min_$key]}]
}

puts ""
if {$flat(ideal_clocks)} {
  fail clock_skew clocks "clocks are ideal in this session, so no tree can be measured"
  return
}

foreach clock_name $skew(clocks) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fail clock_skew clocks "$flat(mode) has no clock $clock_name"
    continue
  }

  # Latency of each sink, late and early, from its source edge
  set domains [dict create]
  foreach {source_edge pins} [list rise [all_registers -clock_pins -rise_clock $clock] \
                                   fall [all_registers -clock_pins -fall_clock $clock]] {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock_name] time $source_edge]]
    foreach pin $pins {
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      set transition [active_edge $pin $cell]
      set late [get_property $pin arrival_max_$transition]
      set early [get_property $pin arrival_min_$transition]
      if {![string is double -strict $late] || abs($late) > 1e9} {
        continue
      }
      set late [expr {$late - $edge_time}]
      set early [expr {$early - $edge_time}]
      set memory [expr {[get_property $instance is_memory] || $cell in $flat(typical_cells)}]
      set owner [owner $pin]
      set name [get_full_name $pin]
      set groups [list $owner]
      if {$owner eq "top" && $memory} {
        set groups {{top SRAMs}}
      } elseif {$owner eq "top"} {
        set groups {{top flops}}
      }
      if {!$memory} {
        lappend groups hierarchy
      }
      foreach group $groups {
        if {![dict exists $domains $group]} {
          dict set domains $group [dict create count 0 sum 0.0 \
            min_late $late max_late $late min_early $early max_early $early \
            earliest $name latest $name]
        }
        set domain [dict get $domains $group]
        dict incr domain count
        dict set domain sum [expr {[dict get $domain sum] + $late}]
        if {$late > [dict get $domain max_late]} {
          dict set domain max_late $late
          dict set domain latest $name
        }
        if {$late < [dict get $domain min_late]} {
          dict set domain min_late $late
        }
        if {$early < [dict get $domain min_early]} {
          dict set domain min_early $early
          dict set domain earliest $name
        }
        if {$early > [dict get $domain max_early]} {
          dict set domain max_early $early
        }
        dict set domains $group $domain
      }
    }
  }

  # The late and the early spread are judged apart, since mixing them would
  # count the OCV derate as skew
  puts "Clock skew of $clock_name, $flat(mode) $flat(corner) (ps)"
  puts [format "  %-11s %7s %9s %9s %9s %9s %9s %6s" Domain Sinks Earliest Latest \
          "Mean late" "Spread L" "Spread E" Limit]
  set order [concat $flat(banks) {{top flops}} {{top SRAMs}} hierarchy]
  set judged {}
  foreach group $order {
    if {![dict exists $domains $group]} {
      continue
    }
    set domain [dict get $domains $group]
    set limit -
    if {$group in $flat(banks)} {
      set limit $skew(partition_ps)
    } elseif {$group eq "hierarchy"} {
      set limit $skew(hierarchy_ps)
    }
    puts [format "  %-11s %7d %9s %9s %9s %9s %9s %6s" $group [dict get $domain count] \
            [ps [dict get $domain min_early]] [ps [dict get $domain max_late]] \
            [ps [expr {[dict get $domain sum] / [dict get $domain count]}]] \
            [ps [spread $domain late]] [ps [spread $domain early]] $limit]
    if {$limit ne "-"} {
      lappend judged $group $limit
    }
  }

  puts "  Worst-early and worst-late sinks"
  foreach group $order {
    if {[dict exists $domains $group]} {
      set domain [dict get $domains $group]
      puts [format "  %-11s %9s  %s" $group [ps [dict get $domain min_early]] \
              [dict get $domain earliest]]
      puts [format "  %-11s %9s  %s" "" [ps [dict get $domain max_late]] \
              [dict get $domain latest]]
    }
  }

  foreach {group limit} $judged {
    set domain [dict get $domains $group]
    set worst_spread [expr {max([spread $domain late], [spread $domain early])}]
    puts [format "RESULT clock_skew %-8s %-9s %-5s %-2s  spread %6s ps  limit %3s ps  sinks %d" \
            $clock_name $group $flat(mode) $flat(corner) [ps $worst_spread] $limit \
            [dict get $domain count]]
    if {$worst_spread > $limit} {
      set reason [expr {$group eq "hierarchy" ? "skew_hierarchy" : "skew_partition"}]
      fail clock_skew $reason "$clock_name in $group, $flat(mode) $flat(corner):\
                               [ps $worst_spread] ps over [dict get $domain count] sinks,\
                               limit $limit ps"
    }
  }

  foreach group [concat $flat(banks) {{top flops}}] {
    if {![dict exists $domains $group]} {
      fail clock_skew clocks "$clock_name reaches no register in $group"
    }
  }

  # OpenSTA's own figure, which counts only pairs joined by a data path
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check
    set report [sta::redirect_string_end]
    set figure none
    set current ""
    foreach line [split $report \n] {
      regexp {^Clock (\S+)} $line -> current
      if {$current eq $clock_name} {
        regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> figure
      }
    }
    puts "  report_clock_skew -$check: $figure"
  }
  puts ""
}
puts "Clock skew measured at [seconds] s"
