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
