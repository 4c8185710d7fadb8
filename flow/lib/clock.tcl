# =============================================================================
# clock.tcl  SRAM clock pins on the register tree
# =============================================================================

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net before the tree is
# built and join the nearest register leaf afterwards.
proc clock_detach_macros {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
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
      lappend detached [list [$inst getName] $pin $root]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] SRAM clock pins detached"
  return $detached
}

# Leaf nets: those driven by a tree buffer that clock scan flops of the
# given root with no clock gate on the way, by the driver's location
proc clock_leaves {root} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set others [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]
        || [dict exists $others [$net getName]]} {
      continue
    }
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
    set box [$driver getBBox]
    dict set leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

proc clock_attach_macros {detached} {
  set block [ord::get_db_block]
  set leaves_by_root [dict create]
  foreach entry $detached {
    lassign $entry name pin root
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![dict exists $leaves_by_root $root]} {
      dict set leaves_by_root $root [clock_leaves $root]
    }
    set leaves [dict get $leaves_by_root $root]
    set best ""
    set best_distance 0
    dict for {net xy} $leaves {
      lassign $xy leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set roots [dict create]
      foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
          dict incr roots "[scan_clock_port [$inst findITerm CLK]]"
        }
      }
      write_db $::env(RESULTS_DIR)/4_1_attach_failed.odb
      error "clock: no register leaf of $root for $name (flops by root: $roots)"
    }
    $iterm connect [$block findNet $best]
    puts [format "clock: %s/%s on %s, %.1f um from its driver" $name $pin $best \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
