# =============================================================================
# clock_gate_report.tcl  Clock gates with their registers, subtree and slack
# =============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
if {$::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
} else {
  estimate_parasitics -placement
}

# Registers behind a gate, through the tree's buffers and inverters
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[gate_sinks $out]
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $gclk]
  if {$sinks eq ""} {
    continue
  }
  set gate_arrival [arrival [$inst findITerm CLK]]
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  set subtree [expr {$sum / [llength $sinks] - $gate_arrival}]
  set slack [get_property [sta_pin [$inst findITerm ENA]] slack_max]
  lappend rows [list $slack [string map {\\ ""} [$inst getName]] [llength $sinks] $gate_arrival $subtree]
}

set failing 0
puts [format "%-64s %9s %11s %11s %11s" gate registers "clock (ps)" "subtree" "ENA slack"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name count gate_arrival subtree
  if {$slack < 0} {
    incr failing
  }
  puts [format "%-64s %9d %11.1f %11.1f %11.1f" $name $count $gate_arrival $subtree $slack]
}
puts "clock_gate_report: [llength $rows] gates, $failing with negative enable slack"
