# =============================================================================
# hold_buffer_census.tcl  Hold buffers of a routed level by path class
# =============================================================================

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CENSUS_ODB)

# scan_en is left free as in the flow, so that the shift paths that the
# repair saw are timed too
set ::dnlc_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
# Without a SPEF, as on a database before routing, the placement estimate
if {$::env(CENSUS_SPEF) ne ""} {
  read_spef $::env(CENSUS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set out   $::env(CENSUS_OUT)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# repair_timing names each hold buffer hold<N>, in the module of the pin it
# was inserted for
set buffers [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict set buffers [$inst getName] ""
    dict incr masters [[$inst getMaster] getName]
  }
}

# -----------------------------------------------------------------------------
# Path ends
# -----------------------------------------------------------------------------

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {$master eq "dnlc_bank"} {
    return partition
  }
  if {[string match fake* $master]} {
    return sram
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return register
  }
  return cell
}

# Class of a hold path from its start and end pins, scan first
proc path_class {start end} {
  set start_name [lindex [split [get_full_name $start] /] end]
  set end_name   [lindex [split [get_full_name $end] /] end]
  if {$end_name eq "SI" || [string match scan_in* $end_name] || [string match scan_out* $end_name]
      || [string match scan_in* $start_name] || [string match scan_out* $start_name]} {
    return scan
  }
  set start_kind [pin_kind $start]
  set end_kind   [pin_kind $end]
  if {$end_kind eq "sram"} {
    return sram_input
  }
  if {$start_kind eq "sram"} {
    return sram_output
  }
  switch -- $start_kind,$end_kind {
    register,partition { return register_to_partition }
    partition,register { return partition_to_register }
    register,register  { return register_to_register }
  }
  return "other, $start_kind to $end_kind"
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

# Every hold path end, worst first. A buffer takes the class of the worst
# path that passes through it.
set path_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 2 -unique_paths_to_endpoint -sort_by_slack] {
  set instances [lmap point [get_property $path_end points] { instance_name [get_property $point pin] }]
  lappend path_ends [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
                          [get_property $path_end slack] $instances]
}

foreach path_end $path_ends {
  lassign $path_end start end slack instances
  set class ""
  foreach inst $instances {
    if {[dict exists $buffers $inst] && [dict get $buffers $inst] eq ""} {
      if {$class eq ""} {
        set class [path_class $start $end]
      }
      dict set buffers $inst [list $class $start $end $slack]
    }
  }
}

# A buffer on none of those paths is traced on its own
dict for {name entry} $buffers {
  if {$entry ne ""} continue
  set path_end [lindex [find_timing_paths -path_delay min \
                          -through [get_pins [string map {\\ {}} $name]/Y]] 0]
  if {$path_end eq ""} {
    dict set buffers $name [list "off every timed path" "" "" ""]
    continue
  }
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  dict set buffers $name [list [path_class $start $end] $start $end [get_property $path_end slack]]
}

# -----------------------------------------------------------------------------
# Counts and clock arrivals
# -----------------------------------------------------------------------------

# Clock arrival (ps, early) at the pin that clocks a path's start, and
# (late) at the pin that clocks its end
proc clock_pin {pin} {
  if {$pin eq "" || [$pin is_top_level_port]} {
    return ""
  }
  set inst [get_full_name [$pin instance]]
  foreach candidate {CLK clk rclk wclk} {
    set found [get_pins -quiet $inst/$candidate]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set counts [dict create]
set arrivals [dict create]
dict for {name entry} $buffers {
  lassign $entry class start end
  dict incr counts $class
  dict lappend arrivals $class [list $start $end]
}

set report [open $out.txt w]
puts $report "hold buffers: [dict size $buffers]"
dict for {master count} $masters {
  puts $report [format "  %-24s %6d" $master $count]
}
puts $report ""
puts $report [format "%-40s %8s %12s %12s %12s" class buffers "launch (ps)" "capture (ps)" "paths"]
foreach class [lsort [dict keys $counts]] {
  set launch {}
  set capture {}
  set ends [lsort -unique [dict get $arrivals $class]]
  foreach pair $ends {
    lassign $pair start end
    set start_clock [clock_pin $start]
    set end_clock   [clock_pin $end]
    if {$start_clock ne "" && $end_clock ne ""} {
      lappend launch  [get_property $start_clock arrival_min_rise]
      lappend capture [get_property $end_clock arrival_max_rise]
    }
  }
  set median_launch ""
  set median_capture ""
  if {[llength $launch]} {
    set median_launch  [format %.1f [lindex [lsort -real $launch] [expr {[llength $launch] / 2}]]]
    set median_capture [format %.1f [lindex [lsort -real $capture] [expr {[llength $capture] / 2}]]]
  }
  puts $report [format "%-40s %8d %12s %12s %12d" $class [dict get $counts $class] \
    $median_launch $median_capture [llength $ends]]
}
close $report

# One path of the largest class, in full
set largest ""
dict for {class count} $counts {
  if {$largest eq "" || $count > [dict get $counts $largest]} {
    set largest $class
  }
}
set example [lindex [dict get $arrivals $largest] 0]
sta::redirect_file_begin $out.example.rpt
report_checks -path_delay min -from [lindex $example 0] -to [lindex $example 1] \
  -format full_clock_expanded -fields {cap slew} -digits 2
sta::redirect_file_end

set listing [open $out.buffers.tsv w]
dict for {name entry} $buffers {
  lassign $entry class start end slack
  if {$start ne ""} {
    set start [get_full_name $start]
    set end   [get_full_name $end]
  }
  puts $listing [join [list $name $class $start $end $slack] \t]
}
close $listing
puts "hold_buffer_census: $out.txt written"
