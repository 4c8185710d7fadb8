# =============================================================================
# eco.tcl  Timing ECO of the routed top
# =============================================================================

# The top's last setup and hold misses are repaired on its routed database,
# timed with the SPEF of its finishing stage and the banks' timing views, as
# the bank's are (flow/lib/eco_stage.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
# The top sizes slew drivers by their output pins too, and in a faster
# threshold voltage where none is larger (flow/lib/eco_slew.tcl)
source [file join [file dirname [info script]] .. lib eco_slew.tcl]
rename eco_upsize_slew_drivers {}
interp alias {} eco_upsize_slew_drivers {} eco_size_slew_drivers

# The setup repair's buffer removal crashed the top's ECO stage (signal 11
# in its slew estimate after removing a buffer, UnbufferMove, after 37
# passes on run top_route_11), so the top's setup repairs skip that move.
#
# A repair that stops with RSZ-0074 (a net whose global route does not
# reach all its pins, met once on run top_route_12 at the 171st setup pass)
# keeps the moves made until then, and the stage goes on.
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
# The detailed route of the changed nets alone stalled on run top_route_11:
# with 898 cells added and 1,537 resized or moved it stayed at 6,544
# markers from its fourth pass to its 64th, and again after the wires of
# every net at a marker were dropped. Nearly all of those markers lay
# between a net that was routed again and the wire of a net that was not
# (4,812 of the 6,544; read from the stage's marker report against the
# nets without wires in its database ahead of the route), which the router
# did not move. The top's stage therefore drops the wires of every signal
# net before its repair, once the routed parasitics are read, so that the
# incremental global route starts without them, and routes the whole top
# again from that route's guides, as its route stage does.
# (eco_drop_signal_wires in flow/lib/eco.tcl).

# Hold through the banks' timing views reads better than flat timing across
# the hierarchy: a view's clock-to-output arc is one figure, from the
# bank's late path, where flat timing takes its early one (rsp_data[4] at
# FF without derate: 224.7 ps late, 214.2 ps early, own comparison on run
# bank_eco_2 with sign-off's parasitics). With the views of run
# top_route_11, whose arcs also counted the outputs' 10 fF twice, flat
# timing read hold on u_bank3's rsp_data outputs 28.2 ps worse at SS and
# 16.0 ps worse at FF than sign-off through the views. The top's registers
# that capture from a bank output are therefore repaired for hold with
# DNLC_ECO_BANK_HOLD_PS more clock uncertainty than the constraints give;
# the constraints that sign-off reads are not changed.
proc eco_bank_capture_margin {extra} {
  # Registers in the fanout of the banks' outputs, through the top's
  # buffers and logic
  set block [ord::get_db_block]
  set todo {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial]} {
        lappend todo $net
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        dict set registers [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {[$next isOutputSignal] && $next_net ne "NULL" && ![$next_net isSpecial]} {
          lappend todo $next_net
        }
      }
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set clk [get_pins -quiet "$name/CLK"]
    if {$clk ne ""} {
      lappend clock_pins $clk
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    error "eco: no top register captures from a bank output"
  }
  # The constraints' own hold uncertainty of clk, read back from them, since
  # one set on a pin replaces that of its clock
  set sdc [file join $::env(RESULTS_DIR) eco_uncertainty.sdc]
  write_sdc -no_timestamp $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  file delete $sdc
  set values [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) clk$} $text]
  if {[llength $values] != 2} {
    error "eco: no single hold uncertainty of clk in the constraints"
  }
  set hold [expr {[lindex $values 1] + $extra}]
  set_clock_uncertainty -hold $hold $clock_pins
  set ::eco_bank_capture_pins $clock_pins
  puts "eco: [llength $clock_pins] registers capture from bank outputs, hold uncertainty $hold ps on them"
}

# The margin is the repair's alone: the SDC that the stage writes for the
# later stages goes without it
rename write_sdc dnlc_write_sdc
proc write_sdc {args} {
  if {[info exists ::eco_bank_capture_pins]} {
    unset_clock_uncertainty -hold $::eco_bank_capture_pins
    unset ::eco_bank_capture_pins
  }
  uplevel 1 [list dnlc_write_sdc {*}$args]
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed top of the base run
set base $::env(DNLC_ECO_BASE)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]

# A SPEF read once annotates the first corner alone, so each corner reads it
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
eco_bank_capture_margin $::env(DNLC_ECO_BANK_HOLD_PS)
puts "eco: wires of all [eco_drop_signal_wires [ord::get_db_block]] routed signal nets dropped, the top is routed again"

source [file join [file dirname [info script]] .. lib eco_stage.tcl]
