# =============================================================================
# eco_slew.tcl  The top's slew sizing on a routed level
# =============================================================================

# The ECO stage's sizing of flow/lib/eco.tcl judges a net by the slew at its
# input pins and takes the next size of the driver's threshold voltage. On
# the top after run top_route_10's ECO stage, nine pins stayed over the
# limit: the port buffers of seven scan outputs, whose only load is the
# port, so that no input pin shows the slew (scan_out_buffer_16/Y at
# 349.4 ps against 320 ps), and buffers behind OA21x2_ASAP7_75t_R cells,
# which have no larger size (place7921/A at 338.7 ps). This sizing also
# judges each output pin, takes the smallest size that the slew calls for,
# and where the threshold voltage has no larger size, the same or the next
# size of a faster one. The bank's ECO stage, with which the bank was
# signed, keeps the procedure of flow/lib/eco.tcl.

# 1 if a candidate matches a pattern of DONT_USE_CELLS that the cell it
# would replace does not match: the flow's list bars some families from
# synthesis only (scan flops), and a cell already of such a family may take
# another size of it
proc eco_slew_barred {candidate cell} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $candidate] && ![string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# The cell that a driver of the given master takes when its slew is the
# given multiple of the aim: of its family, not barred, at least one size
# up and at least that multiple of its size, the smallest such in its own
# threshold voltage, else in the next faster one (R, then L, then SL), at
# no smaller size. "" if there is none.
proc eco_slew_choice {cell ratio} {
  if {![regexp {^(.*)x(p?[0-9]+(p[0-9]+)?)(f?)_ASAP7_75t_(\w+)$} $cell -> family - - - vt]} {
    return ""
  }
  set size [eco_cell_size $cell]
  set need [expr {$size * $ratio}]
  set flavors {R L SL}
  set index [lsearch -exact $flavors $vt]
  if {$index < 0} {
    return ""
  }
  foreach flavor [lrange $flavors $index end] {
    set best ""
    set best_size 0
    set largest ""
    set largest_size 0
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
      set candidate [get_property $lib_cell name]
      set candidate_size [eco_cell_size $candidate]
      if {[get_property $lib_cell dont_use] || $candidate eq $cell
          || [eco_slew_barred $candidate $cell]} {
        continue
      }
      if {$flavor eq $vt ? $candidate_size <= $size : $candidate_size < $size} {
        continue
      }
      if {$candidate_size >= $need && ($best eq "" || $candidate_size < $best_size)} {
        set best $candidate
        set best_size $candidate_size
      }
      if {$candidate_size > $largest_size} {
        set largest $candidate
        set largest_size $candidate_size
      }
    }
    if {$best ne ""} {
      return $best
    }
    if {$largest ne ""} {
      return $largest
    }
  }
  return ""
}

# Drivers of every pin whose slew is above the aim (the limit less margin
# percent): of an input pin its net's driver, of an output pin its own
# cell. Returns the resized instances.
proc eco_size_slew_drivers {limit margin} {
  set aim [expr {$limit * (1.0 - $margin / 100.0)}]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set outputs [list $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach driver $outputs {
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
    set best [eco_slew_choice $cell [expr {$slew / $aim}]]
    if {$best eq ""} {
      puts "eco: slew driver $name ($cell, [format %.1f $slew] ps) has no larger or faster cell"
      continue
    }
    replace_cell $inst $best
    puts "eco: slew driver $name $cell -> $best ([format %.1f $slew] ps)"
    lappend resized $name
  }
  return $resized
}
