# =============================================================================
# flat_timing.tcl  Flat timing of the top with every bank copy
# =============================================================================

set flat(started) [clock milliseconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# A reason is one word, which the self-tests look for after FAIL
proc fail {scope reason text} {
  lappend ::flat(faults) [list $scope $reason]
  puts [format "FAIL %-15s %s" $reason $text]
}

proc note {text} {
  puts "NOTE $text"
}

proc seconds {} {
  return [format %.1f [expr {([clock milliseconds] - $::flat(started)) / 1000.0}]]
}

proc ps {value} {
  return [format %.1f $value]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set flat(mode)             [setting FLAT_MODE func]
set flat(corner)           [setting FLAT_CORNER SS]
set flat(top)              [setting FLAT_TOP_MODULE dnlc_top]
set flat(bank)             [setting FLAT_BANK_MODULE dnlc_bank]
set flat(bank_count)       [setting FLAT_BANK_COUNT 4]
set flat(top_netlist)      [setting FLAT_TOP_NETLIST]
set flat(bank_netlist)     [setting FLAT_BANK_NETLIST]
set flat(top_spef)         [setting FLAT_TOP_SPEF]
set flat(bank_spef)        [setting FLAT_BANK_SPEF]
set flat(libraries)        [setting FLAT_LIBS]
set flat(sdc)              [setting FLAT_SDC]
set flat(bank_sdc)         [setting FLAT_BANK_SDC]
set flat(bank_sections)    [setting FLAT_BANK_SECTIONS]
set flat(typical_cells)    [setting FLAT_TYPICAL_CELLS]
set flat(physical_cells)   [setting FLAT_PHYSICAL_CELLS {TAPCELL_* FILLER* DECAP*}]
set flat(allow_no_spef)    [setting ALLOW_NO_SPEF 0]
set flat(ideal_clocks)     [setting FLAT_IDEAL_CLOCKS 0]
set flat(unannotated_max)  [setting FLAT_UNANNOTATED_MAX 10]
set flat(path_count)       [setting FLAT_PATHS 10]
set flat(checks)           [setting FLAT_CHECKS {timing skew}]
set flat(work)             [setting FLAT_WORK /tmp/flat_timing]
set flat(faults)           {}
set flat(estimate)         {}

puts "Flat session of $flat(top) with $flat(bank_count) copies of $flat(bank),\
      mode $flat(mode), corner $flat(corner)"
file mkdir $flat(work)

# -----------------------------------------------------------------------------
# Input files
# -----------------------------------------------------------------------------

foreach {label files} [list library $flat(libraries) \
                            "top netlist" $flat(top_netlist) \
                            "bank netlist" $flat(bank_netlist) \
                            SDC $flat(sdc) \
                            "bank SDC" $flat(bank_sdc)] {
  if {![llength $files]} {
    fail session files "no $label was named"
  }
  foreach file $files {
    if {![file readable $file]} {
      fail session files "$label $file cannot be read"
    }
  }
}

set flat(parasitics) {}
foreach {label file} [list top $flat(top_spef) bank $flat(bank_spef)] {
  if {$file ne "" && [file readable $file]} {
    lappend flat(parasitics) $label $file
  } elseif {$flat(allow_no_spef)} {
    note "no $label parasitics ([expr {$file eq "" ? "none named" : "$file missing"}]),\
          so its wires have no delay"
    lappend flat(estimate) "no $label parasitics"
  } else {
    fail session parasitics "$label parasitics [expr {$file eq "" ? "not named" : "$file missing"}]"
  }
}

if {"files" in [lmap fault $flat(faults) {lindex $fault 1}]} {
  puts "SESSION STOPPED: inputs missing"
  exit 2
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

suppress_msg 1212

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the when condition on its falling arc disables the default arc.
# Shift holds SE at 1 on every gate, so the libraries are read from copies
# without that condition, as sign-off does.
set flat(mended) 0
foreach library $flat(libraries) {
  set source $library
  if {[file extension $library] eq ".lib"} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      file mkdir $flat(work)/liberty
      set source $flat(work)/liberty/[file tail $library]

      # Sessions that run side by side write the same copies
      set channel [open $source.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $source.[pid] $source
      incr flat(mended)
    }
  }
  read_liberty $source
}
puts "Read [llength $flat(libraries)] libraries ($flat(mended) with mended clock gates)\
      at [seconds] s"

# -----------------------------------------------------------------------------
# Netlists and link
# -----------------------------------------------------------------------------

read_verilog $flat(top_netlist)
read_verilog $flat(bank_netlist)
link_design $flat(top)

set flat(banks) {}
foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $flat(bank)" *] {
  lappend flat(banks) [get_full_name $instance]
}
set flat(banks) [lsort -dictionary $flat(banks)]
if {[llength $flat(banks)] != $flat(bank_count)} {
  fail session link "found [llength $flat(banks)] copies of $flat(bank)\
                     ([join $flat(banks) {, }]), expected $flat(bank_count)"
}

# Leaf cells by partition, and cells that no library holds
set flat(leaf_count) [dict create top 0]
set unlinked [dict create]
set physical [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set name [get_full_name $instance]
  set owner top
  foreach bank $flat(banks) {
    if {[string first $bank/ $name] == 0} {
      set owner $bank
      break
    }
  }
  dict incr flat(leaf_count) $owner
  if {[get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $instance ref_name]
  set kind unlinked
  foreach pattern $flat(physical_cells) {
    if {[string match $pattern $cell]} {
      set kind physical
    }
  }
  dict lappend $kind $cell $name
}

puts ""
puts [format "%-12s %10s" Partition "Leaf cells"]
dict for {owner count} $flat(leaf_count) {
  puts [format "%-12s %10d" $owner $count]
}
foreach bank $flat(banks) {
  if {![dict exists $flat(leaf_count) $bank]} {
    fail session link "$bank holds no cells: the netlist of $flat(bank) is empty or was not linked"
  }
}
dict for {cell names} $physical {
  note "[llength $names] instances of $cell have no timing view and are taken as physical cells"
}
dict for {cell names} $unlinked {
  fail session link "[llength $names] instances of $cell have no library cell,\
                     such as [lindex $names 0]"
}
puts "Linked at [seconds] s"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top goes first. A bank's D_NET of a port joins the top's network of
# that net, which a top SPEF read later would replace with its own half.
# Sign-off's SPEF names '|' as divider where its names hold '/'. The reader
# escapes those as the netlist does, so the session keeps its '/'.
if {[dict exists $flat(parasitics) top]} {
  read_spef [dict get $flat(parasitics) top]
}
if {[dict exists $flat(parasitics) bank]} {
  foreach bank $flat(banks) {
    read_spef -path $bank [dict get $flat(parasitics) bank]
  }
}

# Drivers without a load (unused outputs, open ports) need no parasitics
if {[llength $flat(parasitics)] == 4} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  set partial {}
  set list ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set list partial
    } elseif {$list eq "missing" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend missing $name
    } elseif {$list eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend partial $name
    }
  }
  set loaded {}
  foreach name $missing {
    set pin [sta::find_pin $name]
    set loads [expr {$pin eq "NULL"}]
    if {$pin ne "NULL"} {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  set unannotated [expr {[llength $loaded] + [llength $partial]}]
  puts ""
  puts "Parasitics: [llength $missing] drivers unannotated ([llength $loaded] with loads),\
        [llength $partial] partially annotated"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    puts "  $name"
  }
  if {$unannotated > $flat(unannotated_max)} {
    fail session annotation "$unannotated loaded drivers lack parasitics,\
                             more than $flat(unannotated_max)"
  }
}
puts "Parasitics read at [seconds] s"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC measures port budgets from the tree's mean arrival once the tree
# exists
if {$flat(ideal_clocks)} {
  set ::clock_tree_built 0
  lappend flat(estimate) "ideal clocks"
} else {
  set ::clock_tree_built 1
}
foreach file $flat(sdc) {
  source $file
}

# Exceptions on the bank's own cells, given to every copy
if {$flat(bank_sdc) ne ""} {
  set channel [open $flat(bank_sdc)]
  set lines [split [read $channel] \n]
  close $channel
  set sections [dict create]
  set title ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^# -{20,}$} $line] && [regexp {^# (\S.*)$} [lindex $lines $index+1] -> next]
        && [regexp {^# -{20,}$} [lindex $lines $index+2]]} {
      set title $next
      incr index 2
      continue
    }
    dict append sections $title "$line\n"
  }
  foreach title $flat(bank_sections) {
    if {![dict exists $sections $title]} {
      fail session constraints "$flat(bank_sdc) has no section '$title'"
      continue
    }
    foreach bank $flat(banks) {
      sta::redirect_string_begin
      current_instance $bank
      sta::redirect_string_end
      uplevel #0 [dict get $sections $title]
      sta::redirect_string_begin
      current_instance
      sta::redirect_string_end
    }
    puts "Bank section '$title' applied to [join $flat(banks) {, }]"
  }
}

# Derates missing from the SDC
write_sdc -no_timestamp $flat(work)/constraints_$flat(mode)_$flat(corner).sdc
set channel [open $flat(work)/constraints_$flat(mode)_$flat(corner).sdc]
set written [read $channel]
close $channel
set derates [dict create]
foreach line [split [string map [list "\\\n" " "] $written] \n] {
  if {![regexp {^set_timing_derate\s+(.*)$} $line -> words]} {
    continue
  }
  regexp {\-(early|late)} $words -> side
  regexp {\s([0-9.]+)(\s|$)} " $words " -> value
  if {[regexp {get_lib_cells \{[^/]*/([^\}]+)\}} $words -> cell]} {
    dict set derates $cell $side $value
    continue
  }
  set types [regexp -all -inline {cell_delay|net_delay} $words]
  if {![llength $types]} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    dict set derates $type $side $value
  }
}
puts ""
puts [format "%-20s %6s %6s  %s" Derate early late from]
foreach {type option early late} {cell_delay -cell_delay 0.95 1.05 net_delay -net_delay 0.95 1.05} {
  set from SDC
  foreach {side value} [list early $early late $late] {
    if {![dict exists $derates $type $side]} {
      set_timing_derate -$side $option $value
      dict set derates $type $side $value
      set from "added here"
    }
  }
  puts [format "%-20s %6.2f %6.2f  %s" $type [dict get $derates $type early] \
          [dict get $derates $type late] $from]
}

# The SRAM views are typical only
foreach cell $flat(typical_cells) {
  set library_cells [get_lib_cells -quiet */$cell]
  if {![llength $library_cells]} {
    continue
  }
  set from SDC
  foreach {side value} {early 0.90 late 1.10} {
    if {![dict exists $derates $cell $side]} {
      set_timing_derate -$side -cell_delay $value $library_cells
      dict set derates $cell $side $value
      set from "added here"
    }
  }
  puts [format "%-20s %6.2f %6.2f  %s" $cell [dict get $derates $cell early] \
          [dict get $derates $cell late] $from]
}

if {$flat(ideal_clocks)} {
  unset_propagated_clock [all_clocks]
  note "clocks are ideal"
} else {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "Constrained at [seconds] s"

# The transition at a clock pin that launches data, by library cell
proc active_edge {pin cell} {
  if {[info exists ::flat(edge,$cell)]} {
    return $::flat(edge,$cell)
  }
  set found rise
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  set ::flat(edge,$cell) $found
  return $found
}

# A register that no clock reaches, or whose active edge none reaches, is
# not timed
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_[active_edge $pin $cell]]
  if {![dict exists $clocked [get_full_name $pin]] || ![string is double -strict $arrival]
      || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail session unclocked "[llength $unclocked] register clock pins see no clock,\
                          such as [lindex $unclocked 0]"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

proc owner {pin} {
  set name [get_full_name $pin]
  foreach bank $::flat(banks) {
    if {[string first $bank/ $name] == 0} {
      return $bank
    }
  }
  return top
}

# One line for a path end: slack, its start and end points with their owners
proc describe {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  return [format "%9s  %-8s %-8s %s -> %s" [ps [get_property $path_end slack]] \
            [owner $start] [owner $end] [get_full_name $start] [get_full_name $end]]
}

proc worst {path_ends} {
  set found ""
  foreach path_end $path_ends {
    if {$found eq "" || [get_property $path_end slack] < [get_property $found slack]} {
      set found $path_end
    }
  }
  return $found
}

if {"timing" in $flat(checks)} {
  puts ""
  foreach {check min_max} {setup max hold min} {
    set worst_slack [sta::worst_slack_cmd $min_max]
    set failing [sta::endpoint_violation_count $min_max]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    set wns [expr {abs($worst_slack) > 1e-3 ? "none" : [ps [sta::time_sta_ui $worst_slack]]}]
    puts [format "RESULT flat_timing %-5s %-5s %-2s  WNS %8s ps  TNS %10s ps  failing %d" \
            $check $flat(mode) $flat(corner) $wns [ps $total] $failing]
    if {$wns eq "none"} {
      fail flat_timing $check "$flat(mode) $flat(corner): no path was timed"
    } elseif {$failing > 0} {
      fail flat_timing $check "$flat(mode) $flat(corner): WNS $wns ps, TNS [ps $total] ps,\
                               $failing endpoints"
    }
  }

  puts ""
  puts "Worst path of each group (slack ps, start and end owner, start -> end)"
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach {check min_max} {setup max hold min} {
      set path_end [worst [find_timing_paths -path_group [list $group] \
                             -path_delay $min_max -group_path_count 1]]
      if {$path_end ne ""} {
        puts [format "  %-14s %-5s %s" $group $check [describe $path_end]]
      }
    }
  }
  puts "Groups reported at [seconds] s"

  puts ""
  puts "Worst path across each bank boundary (slack ps, start and end owner, start -> end)"
  set boundary {}
  foreach bank $flat(banks) {
    foreach {way direction} {into input "out of" output} {
      set pins [get_pins -quiet -filter "direction == $direction" $bank/*]
      set boundary [concat $boundary $pins]
      foreach {check min_max} {setup max hold min} {
        set path_end [worst [find_timing_paths -through $pins -path_delay $min_max \
                               -group_path_count 1]]
        if {$path_end ne ""} {
          puts [format "  %-8s %-6s %-5s %s" $bank $way $check [describe $path_end]]
        }
      }
    }
  }

  puts ""
  puts "Worst $flat(path_count) endpoints reached across a bank boundary"
  foreach {check min_max} {setup max hold min} {
    set path_ends [find_timing_paths -through $boundary -path_delay $min_max \
                     -group_path_count $flat(path_count) -endpoint_path_count 1 -sort_by_slack]
    set path_ends [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $path_ends]
    foreach path_end [lrange $path_ends 0 [expr {$flat(path_count) - 1}]] {
      puts [format "  %-5s %s" $check [describe $path_end]]
    }
  }
  puts "Boundary paths reported at [seconds] s"
}

# -----------------------------------------------------------------------------
# Clock skew
# -----------------------------------------------------------------------------

if {"skew" in $flat(checks)} {
  source [file join [file dirname [info script]] clock_skew.tcl]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set memory ?
if {![catch {open /proc/self/status} channel]} {
  regexp {VmHWM:\s+(\d+)} [read $channel] -> memory
  close $channel
  set memory [format %.1f [expr {$memory / 1048576.0}]]
}

puts ""
foreach {check name} {timing flat_timing skew clock_skew} {
  if {$check ni $flat(checks)} {
    continue
  }
  set reasons {}
  foreach fault $flat(faults) {
    if {[lindex $fault 0] in [list session $name]} {
      lappend reasons [lindex $fault 1]
    }
  }
  if {[llength $reasons]} {
    set verdict "FAIL ([join [lsort -unique $reasons] {, }])"
  } elseif {[llength $flat(estimate)]} {
    set verdict "ESTIMATE ([join $flat(estimate) {, }])"
  } else {
    set verdict PASS
  }
  puts "CHECK $name $flat(mode) $flat(corner) $verdict"
}
puts "SESSION END $flat(mode) $flat(corner) [seconds] s $memory GB"
exit [expr {[llength $flat(faults)] ? 3 : 0}]
