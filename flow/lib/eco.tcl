# =============================================================================
# eco.tcl  Bookkeeping and routing for ECOs on a routed level
# =============================================================================

# Master, origin and placement status of every instance
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# Terminals of every signal net, in a fixed order
proc eco_terms {block} {
  set terms [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

# Instances that are new, or whose master or origin differs from a snapshot
proc eco_changed_insts {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets whose terminals changed, and every net on a changed instance
proc eco_touched_nets {block terms_before changed_insts} {
  set touched [dict create]
  dict for {name names} [eco_terms $block] {
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

proc eco_destroy_wires {block net_names} {
  set destroyed 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Drops the wires of every signal net, clock nets included, so that the
# incremental global route of an ECO stage starts without them and the
# level is routed again whole from its guides, as in its route stage. The
# top's first round and the bank's ECO stage do so (flow/dnlc_top/eco.tcl,
# flow/dnlc_bank/eco.tcl give their reasons).
proc eco_drop_signal_wires {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# A new cell can cover the only access point of a neighbour's pin, and the
# router then stops with DRT-1231 on a net that was not touched. The wires
# of that pin's net are destroyed and the route is started again, up to a
# few times.
proc eco_detailed_route {block attempts args} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error $message
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    puts "eco: attempt $attempt stopped on [llength $nets] pins without access, nets $nets"
    eco_destroy_wires $block $nets
  }
  error "eco: detailed route stopped with DRT-1231 in $attempts attempts"
}

# Size of an ASAP7 cell from its name: x1p5 is 1.5, xp33 is 0.33
proc eco_cell_size {name} {
  if {![regexp {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $name -> size]} {
    return -1
  }
  if {[string index $size 0] eq "p"} {
    set size 0$size
  }
  return [string map {p .} $size]
}

# The driver of every net whose slowest input pin has a slew above the aim
# (the limit less margin percent) takes the next larger cell of its family
# and threshold voltage that is not a dont_use cell. Returns the resized
# instances. The slews are those of the loaded parasitics, so that a routed
# level is judged on its extraction rather than on the resizer's estimate.
proc eco_upsize_slew_drivers {limit margin} {
  set aim [expr {$limit * (1.0 - $margin / 100.0)}]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_property $driver full_name]
      set inst [string range $inst 0 [string last / $inst]-1]
      set worst [expr {[dict exists $drivers $inst] ? [dict get $drivers $inst] : 0}]
      dict set drivers $inst [expr {max($worst, $slew)}]
    }
  }
  set resized {}
  dict for {name slew} $drivers {
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    set size [eco_cell_size $cell]
    if {![regexp {^(.*)x(p?[0-9]+(p[0-9]+)?)(f?)_ASAP7_75t_(\w+)$} $cell -> family - - - vt]} {
      puts "eco: slew driver $name ($cell) has no family to size in"
      continue
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set candidate [get_property $lib_cell name]
      set candidate_size [eco_cell_size $candidate]
      if {$candidate_size <= $size || [get_property $lib_cell dont_use]} {
        continue
      }
      if {$best eq "" || $candidate_size < $best_size} {
        set best $candidate
        set best_size $candidate_size
      }
    }
    if {$best eq ""} {
      puts "eco: slew driver $name ($cell, [format %.1f $slew] ps) has no larger cell"
      continue
    }
    replace_cell $inst $best
    puts "eco: slew driver $name $cell -> $best ([format %.1f $slew] ps at its loads)"
    lappend resized $name
  }
  return $resized
}

# Signal nets named in a detailed router's marker report ("srcs: net:NAME").
# The report escapes hierarchy and brackets with a backslash, which the
# database's names may or may not carry, so both spellings are looked up.
proc eco_marker_nets {block report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}
