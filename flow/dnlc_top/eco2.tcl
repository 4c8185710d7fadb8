# =============================================================================
# eco2.tcl  Second timing ECO round of the top, on the routed result of the first
# =============================================================================

# The first round (eco.tcl) routes the whole top again after its repair, and
# that route moves the timing it aimed at: run top_route_12 read setup
# -29.1 ps at SS in sign-off where the round's own timing had read +6.75
# ps, and two clock items failed that the top without the round met
# (clock slew 61.3 ps at TT on 7 pins of one leaf, port skew 47.9 ps at SS
# on 3 registers). This round repairs the routed result of the first on its
# own extracted parasitics, with the same aims, and routes only the nets
# that it changed (flow/lib/eco_stage.tcl), as the bank's ECO stage does; a
# change set as small as run top_route_10's routed so without a marker.
# The clock items are read from sign-off's report of the first round
# (DNLC_ECO_SIGNOFF_REPORT): the driver of the worst clock-slew pin's net
# is sized up one step, and the leaf of the worst early port register gets
# one buffer ahead of it. Its one run (run top_route_12, round 2) stopped
# in its route: DRT-1231 stopped the route's first start at 1,520 markers,
# and the restart in the same session ended at exactly those; the route
# needs the pins without access found before it, or a session of its own
# after DRT-1231.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] .. lib eco_slew.tcl]
source [file join [file dirname [info script]] .. lib clock_leaves.tcl]

# The clock items are mended where the stage sizes its slew drivers, after
# its snapshot of the design, so that their nets are routed again too
rename eco_upsize_slew_drivers {}
proc eco_upsize_slew_drivers {limit margin} {
  set ::eco2_sized [dict create]
  eco2_clock_slew $::env(DNLC_ECO_SIGNOFF_REPORT)
  eco2_port_skew $::env(DNLC_ECO_SIGNOFF_REPORT) BUFx4f_ASAP7_75t_L
  return [eco_size_slew_drivers $limit $margin]
}

# Setup repairs skip buffer removal (signal 11 in UnbufferMove on run
# top_route_11), and a repair stopped by RSZ-0074 keeps its moves (run
# top_route_12), as in the first round
rename repair_timing dnlc_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  if {[catch {uplevel 1 [list dnlc_repair_timing {*}$args]} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: repair_timing $args stopped: $message"
  }
}

# The failing items of one check group in sign-off's report, as
# {name text} pairs
proc eco2_failing_items {report group} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  # The group's object runs from its key to the next key at its depth
  if {![regexp -indices "\n  \"$group\": \\\{" $text span]} {
    error "eco: no group $group in $report"
  }
  set start [lindex $span 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\n  "[a-z_]+": \{} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start $end]
  set items {}
  foreach {all name status item} [regexp -all -inline \
      {\{\s*"name":\s*"([^"]*)",\s*"status":\s*"([^"]*)",\s*"text":\s*"([^"]*)"\s*\}} $body] {
    if {$status eq "fail"} {
      lappend items [list $name $item]
    }
  }
  puts "eco: [llength $items] failing items of $group in [file tail $report]"
  return $items
}

# The driver of the net at the worst pin of each failing clock-slew item is
# sized up one step
proc eco2_clock_slew {report} {
  set block [ord::get_db_block]
  foreach item [eco2_failing_items $report clocks] {
    lassign $item name text
    if {![string match slew/* $name]} {
      continue
    }
    if {![regexp {^([0-9.]+) ps \(at most ([0-9.]+)\), (\S+)/(\w+);} $text -> slew limit inst_name pin_name]} {
      error "eco: clock slew item not understood: $text"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([\[\]])} $inst_name {\\\1}]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    set driver_inst [$driver getInst]
    if {[dict exists $::eco2_sized [$driver_inst getName]]} {
      continue
    }
    set cell [[$driver_inst getMaster] getName]
    set best [eco_slew_choice $cell [expr {$slew / $limit * 1.2}]]
    if {$best eq ""} {
      puts "eco: clock slew $slew ps at $inst_name/$pin_name, its driver [$driver_inst getName] ($cell) has no larger cell"
      continue
    }
    replace_cell [get_cells [$driver_inst getName]] $best
    dict set ::eco2_sized [$driver_inst getName] 1
    puts "eco: clock slew $slew ps at $inst_name/$pin_name ($name): driver [$driver_inst getName] $cell -> $best"
  }
}

# The leaf net of the worst early port register of each failing port-skew
# item gets one buffer ahead of its driver, when the register is early
proc eco2_port_skew {report buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach item [eco2_failing_items $report clocks] {
    lassign $item name text
    if {![string match port_skew/* $name]} {
      continue
    }
    if {![regexp {^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+)/(\w+) at ([0-9.]+), mean ([0-9.]+);} $text -> skew limit inst_name pin_name arrival mean]} {
      error "eco: port skew item not understood: $text"
    }
    if {$arrival >= $mean} {
      puts "eco: port skew at $inst_name is late, left to the next tree"
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([\[\]])} $inst_name {\\\1}]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set leaf [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    set leaf_inst [$leaf getInst]
    if {![string match BUF* [[$leaf_inst getMaster] getName]]} {
      puts "eco: port register $inst_name is not on a buffered leaf, left to the next tree"
      continue
    }
    clock_insert_chain [$leaf_inst findITerm A] 1 $master clkbuf_eco
    puts "eco: port skew [expr {$skew * 1000}] ps at $inst_name ($name, early): one $buffer_master ahead of leaf [$leaf_inst getName]"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed top of the first round
set base $::env(DNLC_ECO_BASE)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]

# A SPEF read once annotates the first corner alone, so each corner reads it
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

if {![file exists $::env(DNLC_ECO_SIGNOFF_REPORT)]} {
  error "eco: no sign-off report $::env(DNLC_ECO_SIGNOFF_REPORT)"
}
source [file join [file dirname [info script]] .. lib eco_stage.tcl]
