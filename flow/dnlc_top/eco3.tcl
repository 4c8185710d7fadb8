# =============================================================================
# eco3.tcl  Third timing ECO round of the top, on the routed result of the second
# =============================================================================

# The round of eco2.tcl, on the routed result of the second round and with
# sign-off's report of that round, with two corrections that run
# top_route_13 found in the second round's script, which stays as it ran:
#
# - The constraints are read again once the parasitics are in. The port
#   budgets count from the register whose clock arrives nearest the mean
#   (at_mean_arrival), which the constraints pick when they are read. Read
#   ahead of the parasitics, they picked u_fill_queue/head_address[5],
#   whose clock arrives at 651.8 ps at SS on the routed parasitics, where
#   sign-off picks u_fill_queue/g_header[96].word[11] at 675.6 ps, so the
#   rounds' own timing read every input 23.8 ps better and every output
#   23.8 ps worse than sign-off (inv_data[259] into u_inv_in's copy 1:
#   +8.5 ps against sign-off's -15.3 ps; miss_data[92]: -30.9 ps against
#   -7.1 ps). Read again after the parasitics, the same session gave -16.2
#   ps and -6.2 ps. A load that the constraints set after the parasitics
#   is timed wrongly until these are read again, so both corners'
#   parasitics are read once more.
# - Sign-off's report gives an item that its pending list matches a
#   "pending" key after its text, which the second round's reading of the
#   report did not expect: it would have found no failing clock item. The
#   items are read with or without that key, and a group that is not
#   passed but yields no failing item stops the round.
#
# It adds five things. The input budgets get a margin for flat timing
# (eco3_input_setup_margin, below). The clock gates whose registers arrive
# late are lifted one tree level (eco3_lift_late_gates, below). The clock
# gates of registers that end failing setup paths, where hold allows, get
# one buffer ahead (eco3_delay_capture_gates, below). And a setup
# repair that RSZ-0074 stops (the incremental global route of a net
# reaching only some of its pins, in the repair's rebuffering: a first
# start of this round stopped so after 30 passes, 20.7 ps short) runs
# again without buffering and cloning, which leaves sizing and threshold
# swaps. Nets whose far pins stay over the slew limit after the sizing get
# a repeater (eco3_repeat_long_nets, below).
#
# eco2.tcl defines its procedures and then reads the database, the
# constraints and the parasitics of the slow and then the fast corner; the
# wrapper below acts once both corners' parasitics are in, after those
# definitions and before the repair.

# Long nets
#
# The first round of run top_route_14 routed three nets of the miss table
# from their inverters, at about y = 66 um, to the eight match units at
# about y = 190 um (net1911 from u_miss_table/_16497_, 163 um), with 600
# to 675 ps of slew at the far pins at SS against the limit of 320 ps
# (u_miss_table/g_waiting_match[0].u_match/_164_/A at 639.9 ps) and
# setup -81.1 ps through them in the flow's final report. The second
# round's sizing took the driver from INVx5 to INVx13, and the slew at the
# far pins went from 675.3 to 662.8 ps only: the wire, not the driver, sets
# it. So, after the sizing, each such net gets a repeater halfway to its
# far pins (a trial on the first round's routed top found these three nets
# and no other).
# Long nets whose extracted slew stays over the limit after the drivers'
# size-up: where a pin over the limit lies at least min_length (um,
# Manhattan) from its net's driver, one repeater of buffer_master, halfway
# between the driver and the centre of the pins over the limit, drives
# those pins. Pins between the sizing's aim and the limit are left to it. A
# place inside a block or SRAM moves to the nearest point outside it. Clock
# nets and nets of ports, and the pins of blocks and SRAMs, whose views carry
# limits of their own, are left alone. Returns the number of repeaters.
proc eco3_repeat_long_nets {limit min_length buffer_master} {
  set aim $limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set far [dict create]
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$net eq "" || $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    dict lappend far $db_net $pin
  }
  set count 0
  dict for {net pins} $far {
    if {$net eq "NULL" || $net eq "" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    set length 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set length [expr {max($length, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$length < $min_length * $dbu} {
      puts [format "eco: net %s: %d pins over %.0f ps within %.1f um of its driver, left to sizing" \
        [$net getName] [llength $pins] $aim [expr {double($length) / $dbu}]]
      continue
    }
    set x [expr {round(($dx + $sx / [llength $pins]) / 2.0)}]
    set y [expr {round(($dy + $sy / [llength $pins]) / 2.0)}]
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set margin_dbu $dbu
        set moves [list [list [expr {$x0 - $margin_dbu}] $y] [list [expr {$x1 + $margin_dbu}] $y] \
                        [list $x [expr {$y0 - $margin_dbu}]] [list $x [expr {$y1 + $margin_dbu}]]]
        set best ""
        foreach move $moves {
          lassign $move mx my
          set d [expr {abs($mx - $x) + abs($my - $y)}]
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $mx $my]
          }
        }
        lassign $best d x y
      }
    }
    incr count
    set name eco3_repeater_$count
    insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco: net %s: %d pins over %.0f ps up to %.1f um from its driver, %s at (%.1f, %.1f) um drives them" \
      [$net getName] [llength $pins] $aim [expr {double($length) / $dbu}] $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $count
}

rename read_spef eco3_read_spef
set ::eco3_spef_reads {}
proc read_spef {args} {
  eco3_read_spef {*}$args
  lappend ::eco3_spef_reads $args
  if {[llength $::eco3_spef_reads] != 2} {
    return
  }
  read_sdc $::env(DNLC_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach spef_args $::eco3_spef_reads {
    eco3_read_spef {*}$spef_args
  }
  puts "eco: constraints read again after the parasitics"
  report_worst_slack -max
  report_worst_slack -min
  eco3_input_setup_margin

  # eco2.tcl's repair wrapper, which stops at RSZ-0074, and its clock
  # items, which the lift joins
  rename ::repair_timing {}
  proc ::repair_timing {args} {
    if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
      lappend args -skip_buffer_removal
    }
    if {[catch {uplevel 1 [list dnlc_repair_timing {*}$args]} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "eco: repair_timing $args stopped: $message"
      if {"-setup" in $args && "-skip_buffering" ni $args} {
        puts "eco: setup repair again without buffering and cloning"
        uplevel 1 [list ::repair_timing {*}$args -skip_buffering -skip_gate_cloning]
      }
    }
  }
  rename ::eco_upsize_slew_drivers ::eco3_round2_clock_items
  proc ::eco_upsize_slew_drivers {limit margin} {
    if {[info exists ::env(DNLC_ECO_LIFT_SPREAD_PS)] && $::env(DNLC_ECO_LIFT_SPREAD_PS) ne ""} {
      eco3_lift_late_gates clk $::env(DNLC_ECO_LIFT_SPREAD_PS)
    }
    if {[info exists ::env(DNLC_ECO_SKEW_GATE_PS)] && $::env(DNLC_ECO_SKEW_GATE_PS) ne ""} {
      eco3_delay_capture_gates clk $::env(DNLC_ECO_SKEW_GATE_PS) $::env(DNLC_ECO_SETUP_MARGIN) \
        $::env(DNLC_ECO_HOLD_MARGIN) BUFx4f_ASAP7_75t_L
    }
    set resized [eco3_round2_clock_items $limit $margin]
    puts "eco: [eco3_repeat_long_nets $limit 30 BUFx6f_ASAP7_75t_L] repeaters on long nets"
    return $resized
  }

  proc ::eco2_failing_items {report group} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -indices "\n  \"$group\": \\\{\\s*\"status\": \"(\[a-z_\]+)\"" $text span status_span]} {
      error "eco: no group $group in $report"
    }
    set group_status [string range $text {*}$status_span]
    set start [lindex $span 1]
    set end [string length $text]
    if {[regexp -indices -start $start {\n  "[a-z_]+": \{} $text next]} {
      set end [lindex $next 0]
    }
    set body [string range $text $start $end]
    set items {}
    foreach {all name status item} [regexp -all -inline \
        {\{\s*"name":\s*"([^"]*)",\s*"status":\s*"([^"]*)",\s*"text":\s*"([^"]*)"(?:,\s*"pending":\s*"[^"]*")?\s*\}} $body] {
      if {$status eq "fail"} {
        lappend items [list $name $item]
      }
    }
    if {$group_status ne "pass" && $items eq ""} {
      error "eco: group $group is $group_status in $report, but no failing item was read"
    }
    puts "eco: [llength $items] failing items of $group ($group_status) in [file tail $report]"
    return $items
  }
}

# Flat timing across the hierarchy counts the port budgets from the mean
# clock arrival over every register, the banks' included, which lie later
# than the top's own: on run top_route_13 flat timing read the inputs 13
# ps worse than sign-off (-28.3 against -15.3 ps at SS). The round's repair
# sees the banks through their views, so the input budgets of clk get
# DNLC_ECO_INPUT_SETUP_PS more in its session alone: the constraints as
# read are written out, and their maximum input delays on clk are read
# again with the margin added. Before the round writes its constraints,
# they are read again as they are.
proc eco3_input_setup_margin {} {
  if {![info exists ::env(DNLC_ECO_INPUT_SETUP_PS)] || $::env(DNLC_ECO_INPUT_SETUP_PS) eq ""} {
    return
  }
  set margin $::env(DNLC_ECO_INPUT_SETUP_PS)
  set written $::env(RESULTS_DIR)/6_eco_constraints.sdc
  eco3_write_sdc -no_timestamp $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set raised {}
  foreach line $lines {
    if {[regexp {^set_input_delay (\S+) (-clock \[get_clocks \{clk\}\] -max .*)$} $line -> value rest]} {
      lappend raised "set_input_delay [expr {$value + $margin}] $rest"
    }
  }
  if {$raised eq ""} {
    error "eco: no maximum input delay on clk in $written"
  }
  set channel [open $::env(RESULTS_DIR)/6_eco_input_margin.sdc w]
  puts $channel [join $raised "\n"]
  close $channel
  read_sdc $::env(RESULTS_DIR)/6_eco_input_margin.sdc
  puts "eco: [llength $raised] maximum input delays on clk raised by $margin ps in this session"
  report_worst_slack -max
}

# Flat timing of run top_route_13's second round read clk's late arrivals
# across the hierarchy spread over 111.9 ps at SS (limit 100 ps), all of it
# in the top's registers (628.0 to 739.9 ps; the banks' registers lie from
# 659 to 722.5 ps). Delaying the early side cost 1,486 hold buffers at the
# ports (eco2.tcl, clock spread). The late side is instead brought
# forward: each clock gate of clk whose latest register arrives more than
# spread ps after the earliest top register moves its clock pin one level
# up the tree, onto the input of the buffer that drove it, as the tree
# stage lifts the late gates of port registers (clock_lift_late_gates); a
# buffer left without load is removed. A pass repeats while any gate stays
# late. In an own session on the second round's result, with an aim of 93
# ps, 15 gates moved (the miss table's entries 7, 8, 18, 20, 22, 23, 25, 27
# and 31 and its history, the invalidation skid slots, the response
# channel 2 distance register, two fill-queue header words) and the top's
# registers spanned 628.0 to 719.8 ps, with setup unchanged and hold 20
# endpoints short by up to 2.7 ps, which the hold repair then takes.
proc eco3_register_lates {clock_name} {
  set lates [dict create]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name]] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_memory] || [string match dnlc_* [get_property $inst ref_name]] || [string match fake* [get_property $inst ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      dict set lates [get_full_name $inst] $late
    }
  }
  return $lates
}

proc eco3_lift_late_gates {clock_name spread {passes 3}} {
  set block [ord::get_db_block]
  set ::clock_pruned 0
  set lifted [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set lates [eco3_register_lates $clock_name]
    set values [dict values $lates]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set aim [expr {$low + $spread}]
    puts [format "eco: lift pass %d: %s registers from %.1f to %.1f ps (%.1f ps, aim %.1f ps)" $pass $clock_name $low $high [expr {$high - $low}] $spread]
    if {$high <= $aim} {
      break
    }
    set moves 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} {
        continue
      }
      set registers [clock_net_registers $gclk]
      if {$registers eq ""} {
        continue
      }
      set gate_high -1e30
      set gate_low 1e30
      foreach iterm $registers {
        set name [string map {\\ ""} [[$iterm getInst] getName]]
        if {![dict exists $lates $name]} {
          continue
        }
        set late [dict get $lates $name]
        set gate_high [expr {max($gate_high, $late)}]
        set gate_low [expr {min($gate_low, $late)}]
      }
      if {$gate_high <= $aim} {
        continue
      }
      set clk [$inst findITerm CLK]
      set net [$clk getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts [format "eco: lift: %s registers to %.1f ps, not behind a buffer" [$inst getName] $gate_high]
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $clk disconnect
      $clk connect $upper
      clock_prune_unloaded $net
      dict incr lifted [$inst getName]
      incr moves
      puts [format "eco: lift pass %d: %s (%d registers, %.1f to %.1f ps) up to %s" \
        $pass [$inst getName] [llength $registers] $gate_low $gate_high [$upper getName]]
    }
    if {$moves == 0} {
      break
    }
  }
  puts [format "eco: %d clock gates lifted, %d levels in all, %d unloaded tree buffers removed" \
    [dict size $lifted] [expr [join [concat 0 [dict values $lifted]] +]] $::clock_pruned]
}

# Setup that sizing alone leaves short: a first start of this round,
# sizing and threshold swaps only after RSZ-0074, ended 1.0 ps short in
# sign-off's terms, on inputs into registers that the tree clocks early
# (rsp_ready into the response channels' head registers, 33 to 35 ps
# ahead of the mean; inv_data into the invalidation port's copy 1). A clock
# gate of clk whose registers end a failing setup path, and whose every
# output keeps setup slack to the aim, gets one buffer ahead of its clock
# pin. Its registers then capture later by the buffer's delay, taken as at
# most DNLC_ECO_SKEW_GATE_PS in these checks, so the paths into them gain
# it and those out of them lose it. The gate's enable must keep hold
# slack; a register input (D) that would lose its hold slack must have
# setup slack for the hold repair's buffers (twice the delay above the
# aim): on the second round's result only key[32] of u_inv_in's copy 1
# (hold 14.5 ps, setup 269.6 ps) stood in the way of its 125 registers. The
# scan links into them (SI), at the earlier rounds' hold aim of 10 ps, and
# the rest of the hold aim are left to the hold repair that follows. The
# slacks are read before the repairs.
proc eco3_delay_capture_gates {clock_name delay setup_margin hold_margin buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [clock_of_pin $inst CLK] ne $clock_name} {
      continue
    }
    set registers [clock_net_registers $gclk]
    if {$registers eq ""} {
      continue
    }
    set setup_in 1e30
    set hold_in 1e30
    set setup_out 1e30
    # The gate's own enable is captured by its clock too
    set enable [get_pins "[$inst getName]/ENA"]
    set slack [get_property $enable slack_min]
    if {[string is double -strict $slack]} {
      set hold_in $slack
    }
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      set pin [get_pins -quiet "$name/D"]
      if {[llength $pin]} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup]} {
          set setup_in [expr {min($setup_in, $setup)}]
        }
        if {[string is double -strict $hold] && $hold < $delay
            && !([string is double -strict $setup] && $setup >= 2 * $delay + $setup_margin)} {
          set hold_in [expr {min($hold_in, $hold)}]
        }
      }
      foreach pin_name {Q QN} {
        set pin [get_pins -quiet "$name/$pin_name"]
        if {[llength $pin]} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set setup_out [expr {min($setup_out, $slack)}]
          }
        }
      }
    }
    if {$setup_in >= $setup_margin} {
      continue
    }
    if {$hold_in < $delay || $setup_out < $delay + $setup_margin} {
      puts [format "eco: capture gate %s: setup in %.1f ps, left (hold in %.1f ps, setup out %.1f ps)" \
        [$inst getName] $setup_in $hold_in $setup_out]
      continue
    }
    clock_insert_chain [$inst findITerm CLK] 1 $master clkbuf_capture
    incr delayed
    puts [format "eco: capture gate %s (%d registers): setup in %.1f ps, hold in %.1f ps, setup out %.1f ps; one %s ahead" \
      [$inst getName] [llength $registers] $setup_in $hold_in $setup_out $buffer_master]
  }
  puts "eco: $delayed clock gates of failing capture registers delayed"
}

rename write_sdc eco3_write_sdc
proc write_sdc {args} {
  if {[info exists ::env(DNLC_ECO_INPUT_SETUP_PS)] && $::env(DNLC_ECO_INPUT_SETUP_PS) ne ""} {
    read_sdc $::env(DNLC_SDC_FILE)
  }
  eco3_write_sdc {*}$args
}

source [file join [file dirname [info script]] eco2.tcl]
