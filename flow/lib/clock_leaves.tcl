# =============================================================================
# clock_leaves.tcl  Leaf and SRAM clock fixes after the top's tree
# =============================================================================

# After the tree: a leaf buffer of a gated tree can be handed sinks far from
# it, when its region holds more sinks than a leaf takes (run signoff_1: the
# fill queue's half_clk leaf drove sinks 72 um away, 118.5 ps of clock slew
# at TT). Sinks more than max_distance from their leaf buffer move, by
# location, to new buffers of the same master beside them, driven by the
# leaf buffer's own input, so they keep the leaf's depth in the tree.
proc clock_split_far_sinks {max_distance} {
  set block [ord::get_db_block]
  set limit [um_to_dbu $max_distance]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set made 0
  set moved 0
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
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$others > 0 || $registers eq ""} {
      continue
    }
    set sinks $registers

    # Far sinks by square of the limit's size
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups [dict create]
    foreach iterm $sinks {
      set sink [[$iterm getInst] getBBox]
      set x [expr {([$sink xMin] + [$sink xMax]) / 2}]
      set y [expr {([$sink yMin] + [$sink yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      dict lappend groups "[expr {$x / $limit}],[expr {$y / $limit}]" [list $iterm $x $y]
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
      set name [format "clkbuf_split_%d" $made]
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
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
  puts "clock: $moved far sinks moved to $made new leaf buffers"
}

# After the SRAM clock buffers have joined their register leaves: each one
# moves up the given number of levels, to the net that drives its leaf's
# buffer. On a leaf the SRAM was clocked about 120 ps after the registers
# that write it, behind clock gates on shorter branches, and its write pins
# took 3,114 hold buffers (run signoff_1). A level up it is clocked about
# with its writers, and the SRAM's own hold time is what is left.
proc clock_lift_buffers {buffers levels} {
  set block [ord::get_db_block]
  foreach entry $buffers {
    set inst [$block findInst [lindex $entry 0]]
    set input [$inst findITerm A]
    set net [$input getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
    puts "clock: [lindex $entry 0] lifted to [$net getName]"
  }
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

  # Mean arrival at the top's own registers of the pin's clock
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $ref] && ![string match DFF* $ref]} {
      continue
    }
    if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / $count}]
  puts [format "clock: top registers at %.1f ps on average, partition insertion %.1f ps" $target $insertion]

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
      set buffer [odb::dbInst_create $block $master [format "clkbuf_partition_%d" $made]]
      set out [odb::dbNet_create $block [format "clknet_partition_%d" $made]]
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
