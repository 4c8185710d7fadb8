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
