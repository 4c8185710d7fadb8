# =============================================================================
# clock.tcl  SRAM clock buffers and tree cells over strap pairs
# =============================================================================

# Each SRAM clock pin gets a buffer of its own beside the macro, placed
# before the tree is built with its input left open. The tree builder puts
# macro clock pins, and clock gates, on a tree of their own clocked well
# ahead of the registers, so the buffer's input joins the register tree only
# after it is built, on the ungated register leaf that has a register
# nearest the buffer. The SRAM is then clocked one buffer after its
# neighbouring registers, and the leaf carries a short stub to one buffer
# input instead of a wire of up to 76 um to the SRAM pin (run bank_route_2:
# 168.9 ps of clock slew at the registers of such leaves).
proc clock_buffer_macros {masters buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock: no master $buffer_master"
  }
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set buffered 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName]/$pin has no clock"
      }
      set root [scan_clock_port $iterm]
      if {$root eq ""} {
        error "clock: [$inst getName]/$pin comes from no clock port"
      }
      set name [format "sram_clock_buffer_%d" $buffered]
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block [format "sram_clock_%d" $buffered]]
      $out setSigType CLOCK
      $iterm disconnect
      $iterm connect $out
      [$buffer findITerm Y] connect $out
      # West of the pin, outside the macro's halo, on a row
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set box [$inst getBBox]
      if {$x <= ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [um_to_dbu 2.5] - [$master getWidth]}]
      } else {
        set x [expr {[$box xMax] + [um_to_dbu 2.5]}]
      }
      set y [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "clock: %s/%s on %s at (%.2f, %.2f)" [$inst getName] $pin $name \
        [dbu_to_um $x] [dbu_to_um $y]]
      lappend buffers [list $name $root]
      incr buffered
    }
  }
  puts "clock: $buffered SRAM clock pins buffered"
  return $buffers
}

# Leaf nets: those driven by a tree buffer that clock scan flops of the
# given root with no clock gate on the way, each with its registers'
# locations
proc clock_leaves {root} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set others [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $others [$net getName]]} {
      continue
    }
    if {![dict exists $leaves [$net getName]]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [scan_clock_port [$inst findITerm CLK] 0] ne $root} {
        dict set others [$net getName] 1
        continue
      }
    }
    set box [$inst getBBox]
    dict lappend leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                             [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

# After the tree: each SRAM clock buffer's input on the ungated register
# leaf of its root that has a register nearest the buffer
proc clock_attach_buffers {buffers} {
  set block [ord::get_db_block]
  set leaves_by_root [dict create]
  foreach entry $buffers {
    lassign $entry name root
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves_by_root $root]} {
      dict set leaves_by_root $root [clock_leaves $root]
    }
    set best ""
    set best_distance 0
    dict for {net points} [dict get $leaves_by_root $root] {
      foreach point $points {
        lassign $point sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      write_db $::env(RESULTS_DIR)/4_1_attach_failed.odb
      error "clock: no register leaf of $root for $name"
    }
    [$inst findITerm A] connect [$block findNet $best]
    puts [format "clock: %s on %s, %.1f um from its nearest register" $name $best \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# After the SRAM clock buffers have joined their register leaves: each one
# moves up the given number of levels, to the net that drives its leaf's
# buffer. At the top, on a leaf the SRAM was clocked about 120 ps after the registers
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

# Power and ground strap pairs of one layer as {centre yMin yMax}, in DBU
proc clock_strap_pairs {layer} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDY] < [$box getDX]} {
          continue
        }
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$net getSigType]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set pairs {}
  foreach first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
    lassign $first west_min west_max west_bottom west_top west_type
    lassign $second east_min east_max east_bottom east_top east_type
    if {$west_type ne $east_type && $east_min - $west_max <= $west_max - $west_min} {
      lappend pairs [list [expr {($west_min + $east_max) / 2}] \
        [expr {max($west_bottom, $east_bottom)}] [expr {min($west_top, $east_top)}]]
    }
  }
  return $pairs
}

# 1 if a cell on the net drives a clock net in turn
proc clock_net_feeds_tree {net} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    foreach pin [[$sink getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# After the tree: every clock buffer or inverter that drives another clock
# cell (roots, upper levels and delay buffers, not the leaves) is centred on
# the nearest strap pair of the layer that is free in its row and within
# max_move um, and fixed there. Most of a clock cell's static drop is in the
# M1 and M2 rails between the cell and the nearest M5 strap (run
# bank_grid_1), and the tree builder places these cells without regard to
# the grid.
proc clock_buffers_to_straps {layer max_move} {
  set block [ord::get_db_block]
  set limit [um_to_dbu $max_move]
  set pairs [clock_strap_pairs $layer]

  # Rows and the fixed cells in them, by row origin
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # Tree cells whose output drives a cell with a clock net on its output
  set upper {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"
        && [clock_net_feeds_tree [$out getNet]]} {
      lappend upper $inst
    }
  }

  set moved 0
  set total 0
  foreach inst $upper {
    set box [$inst getBBox]
    set from [$box xMin]
    set width [$box getDX]
    set centre [expr {$from + $width / 2}]
    set bottom [$box yMin]
    lassign [dict get $rows $bottom] row_min row_max site

    set choices {}
    foreach pair $pairs {
      lassign $pair pair_x pair_bottom pair_top
      if {$pair_bottom <= $bottom && $pair_top >= $bottom + [$box getDY] && abs($pair_x - $centre) <= $limit} {
        lappend choices [list [expr {abs($pair_x - $centre)}] $pair_x]
      }
    }
    set placed 0
    foreach choice [lsort -integer -index 0 $choices] {
      set pair_x [lindex $choice 1]
      set x [expr {$row_min + round(($pair_x - $width / 2.0 - $row_min) / $site) * $site}]
      if {$x < $row_min || $x + $width > $row_max} {
        continue
      }
      set free 1
      if {[dict exists $taken $bottom]} {
        foreach span [dict get $taken $bottom] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {!$free} {
        continue
      }
      $inst setLocation $x [lindex [$inst getLocation] 1]
      $inst setPlacementStatus FIRM
      dict lappend taken $bottom [list $x [expr {$x + $width}]]
      set shift [expr {$x - $from}]
      puts [format "clock: %s moved %+.3f um to x = %.3f, pair centre %.3f" [$inst getName] \
        [dbu_to_um $shift] [dbu_to_um [expr {$x + $width / 2.0}]] [dbu_to_um $pair_x]]
      incr moved
      set total [expr {$total + abs($shift)}]
      set placed 1
      break
    }
    if {!$placed} {
      puts [format "clock: %s stays at x = %.3f, no free pair within %.1f um" [$inst getName] \
        [dbu_to_um $centre] $max_move]
    }
  }
  puts [format "clock: %d of %d upper tree cells on %s pairs, %.1f um moved in all" \
    $moved [llength $upper] $layer [dbu_to_um $total]]
}
