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
# one buffer ahead of it. Its first run (run top_route_12, round 2) stopped
# in its route: DRT-1231 stopped the route's first start at 1,520 markers,
# and the restart in the same session ended at exactly those, since the
# markers reached before DRT-1231 stay in that session's router. This
# stage therefore ends ahead of the detailed route, with the database and
# the guides written, and flow/dnlc_top/eco2_route.tcl routes them in
# sessions of their own, each after DRT-1231 starting again from this
# database with the named nets' wires dropped (a trial on the same change
# set routed so to no marker in 5 passes).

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
  if {[info exists ::env(DNLC_ECO_CLOCK_SPREAD_PS)] && $::env(DNLC_ECO_CLOCK_SPREAD_PS) ne ""} {
    eco2_clock_spread clk $::env(DNLC_ECO_CLOCK_SPREAD_PS) BUFx4f_ASAP7_75t_L
  }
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

# The stage's detailed route is replaced by writing the routed-to-guides
# database, its guides and the constraints of the session; the route runs
# in sessions of its own (eco2_route.tcl), which read no constraints
rename eco_detailed_route {}
proc eco_detailed_route {block attempts args} {
  write_db $::env(RESULTS_DIR)/6_eco_pre_dr.odb
  write_guides $::env(RESULTS_DIR)/6_eco_pre_dr.guide
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
  file delete -force $::env(RESULTS_DIR)/6_eco_route_drop.txt \
    $::env(RESULTS_DIR)/6_eco_route.retry $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: database and guides written ahead of the detailed route"
  exit 0
}

# -----------------------------------------------------------------------------
# Clock arrival spread of the top's registers
# -----------------------------------------------------------------------------

# Flat timing of run top_route_12 read clk's late arrivals across the
# hierarchy spread over 114.3 ps at SS (limit 100 ps), all of it in the
# top's own registers (624.3 to 738.6 ps; each bank's registers lie from
# 659 ps on, inside that range): 205 leaves with 1,552 registers lie more
# than 95 ps ahead of the latest top register, the miss table's entry 23.
# The early side is delayed: walking the tree from the clock port, each
# node (a buffer, inverter or clock gate) whose registers all lie ahead of
# the window, and that can be delayed as a whole without passing its
# latest register beyond the latest of all, gets buffers ahead of its
# input; otherwise its children are looked at. A node with anything but a
# register below it (a bank's clock pin, an SRAM) is not delayed, so the
# banks' own registers keep their arrival. The late arrivals are those of
# the session, whose slowest corner gives them. It runs only when
# DNLC_ECO_CLOCK_SPREAD_PS gives the aim. Its one run (aim 94 ps, run
# top_route_13) put 11 buffers ahead of 9 nodes, but the delayed registers
# include those of the lookup and fill inputs, whose minimum input delay of
# 0 counts from the mean arrival, and the hold repair then added 1,486
# buffers; the incremental global route, around the routed wires of every
# other net, sent 148 nets at the north edge's input ports on detours of
# about 100 fF (setup -4.1 ns in the flow's final report). The spread is
# left to the tree stage, whose gate balance (clock_balance_gates) works on
# whole gates with a tolerance of 15 ps, not on leaves.

# Tree below a net: records each node and returns {min max fixed} of the
# late arrivals of the registers below it
proc eco2_tree_walk {net} {
  set low 1e30
  set high -1e30
  set fixed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [$iterm getMTerm]
    set pin_name [$pin getName]
    if {([string match BUF* $master] || [string match INV* $master]) && $pin_name eq "A"} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {([string match SDF* $master] || [string match DFF* $master]) && $pin_name eq "CLK"} {
      set late [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {[string is double -strict $late]} {
        set low [expr {min($low, $late)}]
        set high [expr {max($high, $late)}]
      }
      continue
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } else {
      set fixed 1
      continue
    }
    if {$out eq "NULL"} {
      continue
    }
    lassign [eco2_tree_walk $out] node_low node_high node_fixed
    dict set ::eco2_nodes [$inst getName] \
      [list $iterm $node_low $node_high $node_fixed [$out getName]]
    dict lappend ::eco2_children [$net getName] [$inst getName]
    set low [expr {min($low, $node_low)}]
    set high [expr {max($high, $node_high)}]
    set fixed [expr {$fixed || $node_fixed}]
  }
  return [list $low $high $fixed]
}

# Delays, from the top of the tree down, the nodes below net whose
# registers lie ahead of the window [low, high]; upstream is the delay
# already added above them
proc eco2_tree_delay {net upstream low high master} {
  if {![dict exists $::eco2_children $net]} {
    return
  }
  foreach name [dict get $::eco2_children $net] {
    lassign [dict get $::eco2_nodes $name] iterm node_low node_high fixed out
    set need [expr {$low - $node_low - $upstream}]
    if {$node_low > 1e29 || $need <= 0} {
      continue
    }
    set room [expr {$fixed ? 0 : $high - $node_high - $upstream}]
    set count [expr {int(ceil($need / $::eco2_step))}]
    if {$count * $::eco2_step <= $room} {
      if {!$::eco2_step_measured} {
        eco2_measure_step $iterm $master
        set count [expr {int(ceil($need / $::eco2_step))}]
        if {$count > 1} {
          clock_insert_chain $iterm [expr {$count - 1}] $master clkbuf_spread
        }
      } else {
        clock_insert_chain $iterm $count $master clkbuf_spread
      }
      incr ::eco2_spread_added $count
      incr ::eco2_spread_nodes
      puts [format "eco: clock spread: %d %s ahead of %s (registers %.1f to %.1f ps, %.1f ps short)" \
        $count [$master getName] $name [expr {$node_low + $upstream}] [expr {$node_high + $upstream}] $need]
      continue
    }
    if {[dict exists $::eco2_children $out]} {
      eco2_tree_delay $out $upstream $low $high $master
    } else {
      puts [format "eco: clock spread: %s left (registers %.1f to %.1f ps, %.1f ps short, %.1f ps room)" \
        $name [expr {$node_low + $upstream}] [expr {$node_high + $upstream}] $need $room]
      incr ::eco2_spread_left
    }
  }
}

# The first buffer measures the delay that one adds, at a register below it
proc eco2_measure_step {iterm master} {
  set inst [$iterm getInst]
  set probe [lindex [clock_net_registers [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]] 0]
  if {$probe eq ""} {
    set probe $iterm
  }
  set pin [get_pins "[[$probe getInst] getName]/[[$probe getMTerm] getName]"]
  set before [get_property $pin arrival_max_rise]
  clock_insert_chain $iterm 1 $master clkbuf_spread
  set step [expr {[get_property $pin arrival_max_rise] - $before}]
  if {$step <= 1.0} {
    error "eco: clock spread: a buffer ahead of [$inst getName] added $step ps"
  }
  puts [format "eco: clock spread: one %s adds %.1f ps at %s" [$master getName] $step [get_full_name $pin]]
  set ::eco2_step $step
  set ::eco2_step_measured 1
}

proc eco2_clock_spread {clock_name spread buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: clock spread: no clock port $clock_name"
  }
  set ::eco2_nodes [dict create]
  set ::eco2_children [dict create]
  lassign [eco2_tree_walk [$port getNet]] low high fixed
  if {$low > 1e29} {
    error "eco: clock spread: no register below $clock_name"
  }
  set window_low [expr {$high - $spread}]
  puts [format "eco: clock spread: %s registers from %.1f to %.1f ps (%.1f ps, aim %.1f ps), %d nodes" \
    $clock_name $low $high [expr {$high - $low}] $spread [dict size $::eco2_nodes]]
  set ::eco2_step 15.0
  set ::eco2_step_measured 0
  set ::eco2_spread_added 0
  set ::eco2_spread_nodes 0
  set ::eco2_spread_left 0
  eco2_tree_delay [[$port getNet] getName] 0.0 $window_low $high $master
  puts [format "eco: clock spread: %d buffers ahead of %d nodes, %d nodes left, %.1f ps a buffer" \
    $::eco2_spread_added $::eco2_spread_nodes $::eco2_spread_left $::eco2_step]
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
