# =============================================================================
# rc_calibration.tcl  Flow wire estimate against sign-off extraction
# =============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

set out        $::env(PROBE_OUT)
set path_count 20
set block      [ord::get_db_block]
set layers     {M1 M2 M3 M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Routed wire by layer
# -----------------------------------------------------------------------------

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend signal_nets [$net getName]
  }
}
report_wire_length -net [get_nets -hierarchical *] -detailed_route -verbose -file $out.detailed.csv

# Lengths (um) and via count of every net, from report_wire_length
proc read_lengths {file} {
  set lengths [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split [regsub -all { +} [string trim $line] " "] " "]
    set name [string map {\\ {}} [lindex $fields 1]]
    dict set lengths $name [list [lindex $fields 4] {*}[lrange $fields 5 11]]
  }
  close $stream
  return $lengths
}
set detailed [read_lengths $out.detailed.csv]
puts "rc_calibration: [llength $signal_nets] routed signal nets, [dict size $detailed] with lengths"

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# Total capacitance (fF, coupling included), coupling alone and the sum of
# the resistances (ohm) of every net in the SPEF
set spef [open $::env(PROBE_SPEF)]
set names [dict create]
set extracted [dict create]
set section ""
while {[gets $spef line] >= 0} {
  switch -glob -- $line {
    "\*NAME_MAP" { set section map; continue }
    "\*D_NET *" {
      if {[info exists current]} {
        dict set extracted $current [list $total $coupling $resistance]
      }
      lassign $line -> id total
      set current [string map {\\ {}} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
      set total [expr {$total * 1000.0}]
      set coupling 0.0
      set resistance 0.0
      set section net
      continue
    }
    "\*CAP" { set section cap; continue }
    "\*RES" { set section res; continue }
    "\*CONN" - "\*END" - "" { continue }
  }
  switch -- $section {
    map { dict set names [lindex $line 0] [lindex $line 1] }
    cap { if {[llength $line] == 4} { set coupling [expr {$coupling + [lindex $line 3] * 1000.0}] } }
    res { set resistance [expr {$resistance + [lindex $line 3]}] }
  }
}
dict set extracted $current [list $total $coupling $resistance]
close $spef

# Least squares of a per-net figure against the net's length on each layer
# and its via count. Rows are {figure length... vias}; returns one value per
# column, zero for a column that no net uses.
proc fit {rows columns} {
  for {set i 0} {$i < $columns} {incr i} {
    set used($i) 0
    for {set j 0} {$j <= $columns} {incr j} { set normal($i,$j) 0.0 }
  }
  foreach row $rows {
    set values [lrange $row 1 end]
    for {set i 0} {$i < $columns} {incr i} {
      set vi [lindex $values $i]
      if {$vi == 0} continue
      set used($i) 1
      for {set j 0} {$j < $columns} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $vi * [lindex $values $j]}]
      }
      set normal($i,$columns) [expr {$normal($i,$columns) + $vi * [lindex $row 0]}]
    }
  }
  set active {}
  for {set i 0} {$i < $columns} {incr i} { if {$used($i)} { lappend active $i } }
  set size [llength $active]
  for {set a 0} {$a < $size} {incr a} {
    for {set b 0} {$b < $size} {incr b} { set m($a,$b) $normal([lindex $active $a],[lindex $active $b]) }
    set m($a,$size) $normal([lindex $active $a],$columns)
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set r [expr {$k + 1}]} {$r < $size} {incr r} {
      if {abs($m($r,$k)) > abs($m($pivot,$k))} { set pivot $r }
    }
    for {set c $k} {$c <= $size} {incr c} {
      set swap $m($k,$c); set m($k,$c) $m($pivot,$c); set m($pivot,$c) $swap
    }
    for {set r 0} {$r < $size} {incr r} {
      if {$r == $k} continue
      set factor [expr {$m($r,$k) / $m($k,$k)}]
      for {set c $k} {$c <= $size} {incr c} { set m($r,$c) [expr {$m($r,$c) - $factor * $m($k,$c)}] }
    }
  }
  set result [lrepeat $columns 0.0]
  for {set a 0} {$a < $size} {incr a} { lset result [lindex $active $a] [expr {$m($a,$size) / $m($a,$a)}] }
  return $result
}

# Signal nets of at least 5 um on the default rule
set capacitance_rows {}
set resistance_rows {}
set totals [lrepeat 8 0.0]
set coupling_sum 0.0
set capacitance_sum 0.0
foreach name $signal_nets {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} continue
  set key [string map {\\ {}} $name]
  if {![dict exists $detailed $key] || ![dict exists $extracted $key]} continue
  set lengths [dict get $detailed $key]
  set length 0.0
  foreach value [lrange $lengths 1 end] { set length [expr {$length + $value}] }
  if {$length < 5.0} continue
  lassign [dict get $extracted $key] total coupling resistance
  set row [list {*}[lrange $lengths 1 end] [lindex $lengths 0]]
  lappend capacitance_rows [list $total {*}$row]
  lappend resistance_rows [list $resistance {*}$row]
  for {set i 0} {$i < 8} {incr i} { lset totals $i [expr {[lindex $totals $i] + [lindex $row $i]}] }
  set coupling_sum [expr {$coupling_sum + $coupling}]
  set capacitance_sum [expr {$capacitance_sum + $total}]
}
set per_um_capacitance [fit $capacitance_rows 8]
set per_um_resistance  [fit $resistance_rows 8]

# Share of the figure that the fit leaves unexplained, summed over the nets
proc residual {rows values} {
  set error 0.0
  set sum 0.0
  foreach row $rows {
    set predicted 0.0
    foreach length [lrange $row 1 end] value $values { set predicted [expr {$predicted + $length * $value}] }
    set error [expr {$error + abs($predicted - [lindex $row 0])}]
    set sum [expr {$sum + [lindex $row 0]}]
  }
  return [expr {100.0 * $error / $sum}]
}

set report [open $out.layers.txt w]
puts $report [format "%d signal nets of 5 um or more, coupling %.1f%% of their capacitance" \
  [llength $capacitance_rows] [expr {100.0 * $coupling_sum / $capacitance_sum}]]
puts $report [format "fit error, net by net: R %.1f%%, C %.1f%%" \
  [residual $resistance_rows $per_um_resistance] [residual $capacitance_rows $per_um_capacitance]]
puts $report [format "%-6s %12s %14s %14s" layer "routed (um)" "R (ohm/um)" "C (fF/um)"]
foreach layer $layers resistance [lrange $per_um_resistance 0 6] \
        capacitance [lrange $per_um_capacitance 0 6] length [lrange $totals 0 6] {
  puts $report [format "%-6s %12.1f %14.2f %14.4f" $layer $length $resistance $capacitance]
}
puts $report [format "%-6s %12.0f %14.2f %14.4f" via [lindex $totals 7] \
  [lindex $per_um_resistance 7] [lindex $per_um_capacitance 7]]
close $report

# -----------------------------------------------------------------------------
# Worst setup paths with the extracted parasitics
# -----------------------------------------------------------------------------

read_spef $::env(PROBE_SPEF)

set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [get_full_name [get_property $path_end endpoint]]
}
set endpoints [lrange $endpoints 0 [expr {$path_count - 1}]]

# The report of one path, as text and as figures: launch and capture clock
# latency, data arrival, slack, and every pin with its transition, load,
# slew and delay
proc path_report {arguments} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$arguments -format full \
    -fields {cap slew input_pins} -digits 2
  set text [sta::redirect_string_end]
  set latency {}
  set pins {}
  set arrival ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock network delay} $line -> value]} {
      lappend latency $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> value] && $arrival eq ""} {
      set arrival $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    } elseif {[regexp {^((?:\s+[-0-9.]+){3,4})\s+([\^v])\s+(\S+)\s+\(} $line -> numbers edge pin]} {
      set numbers [string trim $numbers]
      if {[llength $numbers] == 3} { set numbers [list "" {*}$numbers] }
      lappend pins [list $pin $edge {*}[lrange $numbers 0 2]]
    }
  }
  return [dict create text $text latency $latency arrival $arrival slack $slack pins $pins]
}

set extracted_paths {}
set text [open $out.extracted.rpt w]
foreach endpoint $endpoints {
  set path [path_report [list -to $endpoint]]
  puts $text [dict get $path text]
  lappend extracted_paths $path
}
close $text

# -----------------------------------------------------------------------------
# The flow's global route estimate on the same cells
# -----------------------------------------------------------------------------

# The router skips every net that has wires (GRT-0014 reports no routed
# net), and read_guides cannot feed the estimate (GRT-0008). The detailed
# wires are therefore removed in this session only and the nets are routed
# again globally with the flow's own settings.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
report_wire_length -net [get_nets -hierarchical *] -global_route -verbose -file $out.global.csv
set global [read_lengths $out.global.csv]

# Each path is traced through the same pins and transitions
proc same_path {path} {
  set arguments {}
  foreach pin [lrange [dict get $path pins] 1 end-1] {
    lassign $pin name edge
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $name
  }
  return [list {*}$arguments -to [lindex [dict get $path pins] end 0]]
}

proc estimate_paths {paths file} {
  set estimated {}
  set text [open $file w]
  foreach path $paths {
    set again [path_report [same_path $path]]
    puts $text [dict get $again text]
    lappend estimated $again
  }
  close $text
  return $estimated
}

estimate_parasitics -global_routing
set estimated_paths [estimate_paths $extracted_paths $out.estimated.rpt]
set estimated_worst [sta::worst_slack -max]

# Same estimate with the fitted values on M2 and above
foreach layer [lrange $layers 1 end] resistance [lrange $per_um_resistance 1 end-1] \
        capacitance [lrange $per_um_capacitance 1 end-1] {
  if {$resistance > 0 && $capacitance > 0} {
    set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] -capacitance $capacitance
  }
}
estimate_parasitics -global_routing
set calibrated_paths [estimate_paths $extracted_paths $out.calibrated.rpt]
set calibrated_worst [sta::worst_slack -max]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set report [open $out.paths.txt w]
puts $report [format "worst setup slack: estimated %.2f ps, fitted RC %.2f ps" $estimated_worst $calibrated_worst]
puts $report [format "%-48s %9s %9s %8s %9s %8s %8s %8s %8s" endpoint estimated extracted \
  difference fitted launch capture slack_est slack_ext]
foreach extracted_path $extracted_paths estimated_path $estimated_paths calibrated_path $calibrated_paths {
  set launch  [expr {[lindex [dict get $extracted_path latency] 0] - [lindex [dict get $estimated_path latency] 0]}]
  set capture [expr {[lindex [dict get $extracted_path latency] 1] - [lindex [dict get $estimated_path latency] 1]}]
  puts $report [format "%-48s %9.2f %9.2f %8.2f %9.2f %8.2f %8.2f %8.2f %8.2f" \
    [lindex [dict get $extracted_path pins] end 0] \
    [dict get $estimated_path arrival] [dict get $extracted_path arrival] \
    [expr {[dict get $extracted_path arrival] - [dict get $estimated_path arrival]}] \
    [dict get $calibrated_path arrival] $launch $capture \
    [dict get $estimated_path slack] [dict get $extracted_path slack]]
}

# Net by net: each driver's load and each wire's delay, and the net's length
# at global and detailed route
puts $report ""
puts $report [format "%-56s %8s %8s %8s %8s %8s %8s %8s" "net driver" load_est load_ext \
  wire_est wire_ext cell_est cell_ext grt/drt]
foreach extracted_path $extracted_paths estimated_path $estimated_paths {
  puts $report "-- [lindex [dict get $extracted_path pins] end 0]"
  set previous ""
  foreach pin_ext [dict get $extracted_path pins] pin_est [dict get $estimated_path pins] {
    lassign $pin_ext name edge load_ext slew_ext delay_ext
    lassign $pin_est -    -    load_est slew_est delay_est
    if {$load_ext ne ""} {
      set previous [list $name $load_est $load_ext $delay_est $delay_ext]
    } elseif {$previous ne ""} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set lengths ""
      if {$net ne ""} {
        set key [string map {\\ {}} [get_full_name $net]]
        if {[dict exists $global $key] && [dict exists $detailed $key]} {
          set grt 0.0
          set drt 0.0
          foreach value [lrange [dict get $global $key] 1 end] { set grt [expr {$grt + $value}] }
          foreach value [lrange [dict get $detailed $key] 1 end] { set drt [expr {$drt + $value}] }
          set lengths [format "%.1f/%.1f" $grt $drt]
        }
      }
      lassign $previous driver load_est load_ext cell_est cell_ext
      puts $report [format "%-56s %8s %8s %8.2f %8.2f %8s %8s %8s" $driver $load_est $load_ext \
        $delay_est $delay_ext $cell_est $cell_ext $lengths]
      set previous ""
    }
  }
}
close $report
puts "rc_calibration: $out.layers.txt and $out.paths.txt written"
