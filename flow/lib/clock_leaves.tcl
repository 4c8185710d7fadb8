# =============================================================================
# clock_leaves.tcl  Leaf and SRAM clock fixes after the top's tree
# =============================================================================

# After the tree: a leaf buffer of a gated tree can be handed registers far
# from it, when its region holds more registers than a leaf takes (run
# signoff_1: the fill queue's half_clk leaf buffer stood 60 to 75 um from
# its registers, with 118.5 ps of clock slew at TT). A leaf buffer whose
# registers lie within max_distance of their centre moves to that centre.
# Where they are spread wider, those more than max_distance from the buffer
# go to new buffers of the given master beside them, driven by the leaf
# buffer's own input, so that they keep the leaf's depth in the tree.
proc clock_split_far_sinks {max_distance buffer_master} {
  set block [ord::get_db_block]
  set limit [um_to_dbu $max_distance]
  set master [[ord::get_db] findMaster $buffer_master]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set made 0
  set moved 0
  set relocated 0
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }

    # Register leaves only. The tree builder's dummy loads (clkload) stay
    # where they are.
    set registers {}
    set others 0
    foreach iterm $sinks {
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {[string match {SDF*} $sink_master] || [string match {DFF*} $sink_master]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$others > 0 || $registers eq ""} {
      continue
    }

    set points {}
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      set sink [[$iterm getInst] getBBox]
      set x [expr {([$sink xMin] + [$sink xMax]) / 2}]
      set y [expr {([$sink yMin] + [$sink yMax]) / 2}]
      lappend points [list $iterm $x $y]
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set spread 0
    set far 0
    foreach point $points {
      lassign $point iterm x y
      set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        incr far
      }
    }
    if {$far == 0} {
      continue
    }

    # Compact leaf: the buffer goes to its registers
    if {$spread <= $limit} {
      set y [expr {$row_y + (($centre_y - $row_y) / $row_height) * $row_height}]
      $driver setLocation [expr {$centre_x - [$box getDX] / 2}] $y
      incr relocated
      continue
    }

    # Spread leaf: far registers by square of the limit's size
    set groups [dict create]
    foreach point $points {
      lassign $point iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      dict lappend groups "[expr {$x / $limit}],[expr {$y / $limit}]" $point
    }
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      set buffer [odb::dbInst_create $block $master [format "clkbuf_split_%d" $made]]
      set out [odb::dbNet_create $block [format "clknet_split_%d" $made]]
      $out setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $out
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $out
      }
      set y [expr {$sum_y / $count}]
      set y [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
      $buffer setLocation [expr {$sum_x / $count}] $y
      $buffer setPlacementStatus PLACED
      incr made
      incr moved $count
    }
  }
  puts "clock: $relocated leaf buffers moved to their registers, $moved far registers on $made new leaf buffers"
}

# After the tree and with propagated clocks: a chain of buffers ahead of the
# clock pin of every instance of the given master, until that pin's arrival
# plus the partition's own insertion delay reaches the mean arrival at the
# top's registers of the same clock. The insertion delay is the middle of
# the min and max clock-tree-path arcs of the pin in the partition's slow
# Liberty view. The tree builder left the banks' registers about 115 ps
# ahead of the top's (run signoff_1, own flat timing at SS).
proc clock_delay_partitions {master_name pin_name liberty buffer_master} {
  set block [ord::get_db_block]
  set text [read [set file [open $liberty]]]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin_name in $liberty"
  }
  set group [string range $text $start [expr {$start + 2000}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group -> late]} {
    error "clock: no clock-tree-path arcs on $pin_name in $liberty"
  }
  set insertion [expr {($early + $late) / 2.0}]

  # Mean arrival at the top's own registers of the pin's clock, which has
  # the pin's name at the top
  set target [clock_register_mean $pin_name]
  puts [format "clock: top registers of %s at %.1f ps on average, partition insertion %.1f ps" \
    $pin_name $target $insertion]

  set master [[ord::get_db] findMaster $buffer_master]
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set name [$inst getName]
    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
    set added 0
    while {$arrival + $insertion < $target - 5.0 && $added < 12} {
      set net [$iterm getNet]
      set index [incr ::clock_partition_buffers]
      set buffer [odb::dbInst_create $block $master [format "clkbuf_partition_%d" $index]]
      set out [odb::dbNet_create $block [format "clknet_partition_%d" $index]]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm disconnect
      $iterm connect $out
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr made
      incr added
      detailed_placement
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
    }
    puts [format "clock: %s/%s after %d buffers at %.1f ps, registers at about %.1f ps" \
      $name $pin_name $added $arrival [expr {$arrival + $insertion}]]
  }
}

# Mean arrival at the top's own registers of a clock, with propagated clocks
proc clock_register_mean {{clock clk}} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $ref] && ![string match DFF* $ref]} {
      continue
    }
    if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Name of the one clock at an instance's clock pin, or "" if none or several
proc clock_of_pin {inst pin_name} {
  set clocks [get_property [get_pins "[$inst getName]/$pin_name"] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name [lindex $clocks 0]]
}

# Registers behind a clock net, through the tree's buffers and inverters
proc clock_net_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend registers {*}[clock_net_registers $out]
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# count buffers of the given master in series ahead of an input pin
proc clock_insert_chain {iterm count master prefix} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "%s_%d" $prefix [incr ::clock_chain_count]]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $out
    $iterm disconnect
    $iterm connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# After the tree and with propagated clocks: buffers ahead of the clock pin
# of every clock gate whose registers are clocked more than the tolerance
# ahead of the mean of the top's registers of the gate's own clock. The
# tree builder clocked gated groups up to 114 ps ahead of that mean (the
# miss port's queue in run top_route_4), which costs their input paths as
# much, and a gate's enable gains what its clock is delayed. Measured
# against the mean of clk, the ring node's counter-copy gate on ring_clk
# took 13 buffers and clocked its registers at 628 ps, 170 ps after the
# ring node's other registers (run top_route_11).
proc clock_balance_gates {buffer_master tolerance {passes 3}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set step 0.0
  set added 0
  set gates [dict create]
  set targets [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set targets $name [clock_register_mean $name]
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set needs {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} {
        continue
      }
      set registers [clock_net_registers $gclk]
      set clock [clock_of_pin $inst CLK]
      if {$registers eq "" || ![dict exists $targets $clock]} {
        continue
      }
      set sum 0.0
      foreach iterm $registers {
        set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
      }
      set early [expr {[dict get $targets $clock] - $sum / [llength $registers]}]
      if {$early > $tolerance} {
        lappend needs [list $inst $early]
      }
    }
    if {$needs eq ""} {
      break
    }

    # One buffer ahead of the earliest gate measures a buffer's delay
    set needs [lsort -real -decreasing -index 1 $needs]
    set index 0
    if {$step == 0.0} {
      lassign [lindex $needs 0] first early
      set name [$first getName]
      set before [get_property [get_pins $name/CLK] arrival_max_rise]
      clock_insert_chain [$first findITerm CLK] 1 $master clkbuf_gate
      estimate_parasitics -placement
      set step [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $before}]
      if {$step <= 1.0} {
        error "clock: a $buffer_master ahead of $name added $step ps"
      }
      incr added
      dict set gates $name 1
      set index 1
    }

    # The rest, and from the second pass on those that the legalizer and the
    # new loads left short. The aim stays the mean measured first, since
    # the delayed groups raise the mean and with it every port's budget.
    foreach need [lrange $needs $index end] {
      lassign $need inst early
      set count [expr {max(1, int(round(($early - $tolerance / 2.0) / $step)))}]
      clock_insert_chain [$inst findITerm CLK] $count $master clkbuf_gate
      incr added $count
      dict set gates [$inst getName] 1
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock: pass %d, %d clock gates whose registers led their clock's mean (clk %.1f ps) by over %.0f ps, mean now %.1f ps" \
      $pass [llength $needs] [dict get $targets clk] $tolerance [clock_register_mean]]
  }
  if {$added == 0} {
    puts "clock: no clock gate's registers more than $tolerance ps ahead of the mean"
    return
  }
  puts [format "clock: %d buffers ahead of %d clock gates in %d passes (%.1f ps a buffer)" \
    $added [dict size $gates] [expr {min($pass, $passes)}] $step]
}

# Remove a tree buffer whose output net has no load left, and then its
# driver in turn if that buffer was the driver's only load
proc clock_prune_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::clock_pruned
    set net $upper
  }
}

# Registers on the paths of the top's data ports: those that an input
# reaches through logic alone, and those that reach an output so. Clock,
# ring clock and scan ports aside.
proc clock_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk ring_clk} || [string match scan_* $name] || $net eq "NULL"
        || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$input} {
        set steps {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend steps $iterm
          }
        }
      } else {
        set steps [$net getFirstOutput]
        if {$steps eq "NULL"} {
          continue
        }
      }
      foreach iterm $steps {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
          continue
        }
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net isSpecial]} {
            continue
          }
          if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
            lappend todo $next_net
          }
        }
      }
    }
  }
  return $registers
}

# After the tree and with propagated clocks: the clock pin of every clock
# gate of port registers whose registers are clocked more than the
# tolerance after the mean of the top's registers moves one level up the
# tree, to the net that drives its buffer, and again in the next pass while
# the group stays late. The tree builder hung the gates of four of the
# invalidation port's five key copies behind its own delay buffers, and with
# their 125 registers each spread along the spine those registers were
# clocked 67 to 78 ps after the mean at SS, against the 46.9 ps allowed to
# port registers (run top_route_10). Their enables have over 390 ps of
# slack, and a gate clocked earlier gives its enable that much less. Gates
# of inner registers stay where the tree put them: lifting every late gate
# (148 gates, 321 levels) started the setup repair 33 ps worse.
proc clock_lift_late_gates {tolerance {passes 3}} {
  set block [ord::get_db_block]
  set ::clock_pruned 0
  set lifted [dict create]
  set target [clock_register_mean]
  set ports [clock_port_registers]
  puts "clock: [dict size $ports] port registers"
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moves 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} {
        continue
      }
      set registers [clock_net_registers $gclk]
      set on_ports 0
      foreach iterm $registers {
        if {[dict exists $ports [[$iterm getInst] getName]]} {
          incr on_ports
        }
      }
      if {$on_ports == 0} {
        continue
      }
      set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
      if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} {
        continue
      }
      set sum 0.0
      foreach iterm $registers {
        set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
      }
      set late [expr {$sum / [llength $registers] - $target}]
      if {$late <= $tolerance} {
        continue
      }
      set clk [$inst findITerm CLK]
      set net [$clk getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts [format "clock: %s %.1f ps after the mean, not behind a buffer" [$inst getName] $late]
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $clk disconnect
      $clk connect $upper
      clock_prune_unloaded $net
      dict incr lifted [$inst getName]
      incr moves
      puts [format "clock: pass %d, %s (%d registers, %d on ports, %.1f ps after the mean %.1f ps) up to %s" \
        $pass [$inst getName] [llength $registers] $on_ports $late $target [$upper getName]]
    }
    if {$moves == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock: %d clock gates of port registers lifted, %d levels in all, %d unloaded tree buffers removed, mean now %.1f ps" \
    [dict size $lifted] [expr [join [concat 0 [dict values $lifted]] +]] $::clock_pruned [clock_register_mean]]
}
