# =============================================================================
# scan_sim.tcl  Scan shift simulation of one level's netlist
# =============================================================================

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

# A level that holds copies of a block also gets the block's netlist and
# chain table. The chain limit is the specification's.
set option(-level)         ""
set option(-netlist)       ""
set option(-table)         ""
set option(-block_netlist) ""
set option(-block_table)   ""
set option(-models)        ""
set option(-liberty)       ""
set option(-work)          ""
set option(-cells)         ""
set option(-threads)       4
set option(-max_chain)     400
foreach {key value} $argv {
  if {![info exists option($key)]} {
    puts "FAIL      input:option             unknown option $key"
    exit 1
  }
  set option($key) $value
}

set script_dir [file dirname [file normalize [info script]]]

# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------

set failures 0

proc result {status item detail} {
  global failures
  puts [format "%-9s %-24s %s" $status $item $detail]
  if {$status eq "FAIL"} {
    incr failures
  }
}

proc finish {} {
  global failures option
  if {$failures > 0} {
    puts "SCAN SHIFT FAIL $option(-level): $failures failures"
    exit 1
  }
  puts "SCAN SHIFT PASS $option(-level)"
  exit 0
}

# Tool output goes to a log, and its tail to the report when the tool fails
proc run_tool {item log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    result FAIL $item "[lindex $args 0] failed, see $log"
    set channel [open $log]
    set lines [split [string trimright [read $channel]] "\n"]
    close $channel
    foreach line [lrange $lines end-14 end] {
      puts "          $line"
    }
    return 0
  }
  return 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {$option(-level) eq "" || $option(-netlist) eq "" || $option(-table) eq "" || $option(-work) eq ""} {
  result FAIL "input:option" "-level, -netlist, -table and -work are required"
  finish
}
if {($option(-block_netlist) eq "") != ($option(-block_table) eq "")} {
  result FAIL "input:option" "-block_netlist and -block_table go together"
  finish
}

set work  [file normalize $option(-work)]
set cells [file normalize [expr {$option(-cells) eq "" ? "$work/cells" : $option(-cells)}]]
file mkdir $work $cells

set inputs [list $option(-netlist) $option(-table)]
if {$option(-block_netlist) ne ""} {
  lappend inputs $option(-block_netlist) $option(-block_table)
}
set inputs [concat $inputs $option(-models) $option(-liberty)]
if {$option(-liberty) eq ""} {
  result FAIL "input:missing" "no Liberty files given"
}
foreach path $inputs {
  if {![file readable $path]} {
    result FAIL "input:missing" $path
  }
}
if {$failures > 0} {
  finish
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Only the layout tools' flat netlist form is read: one module a level, one
# port declaration a line, and each instance starting on a line of its own.
# Escaped names are kept without the backslash and the closing space.
proc plain_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string range $name 1 end]
  }
  return $name
}

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}

proc read_netlist {path} {
  global keywords netlist
  set channel [open $path]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
      set module [plain_name $name]
      lappend netlist(modules) $module
      set netlist($module,ports)     {}
      set netlist($module,instances) {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      foreach name [split $names ,] {
        lappend netlist($module,ports) [list [plain_name [string trim $name]] $direction $width]
      }
      continue
    }
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> cell name rest]} {
      if {$cell in $keywords} {
        continue
      }
      set portless [regexp {^\s*\)\s*;} $rest]
      lappend netlist($module,instances) [list $cell [plain_name $name] $portless]
    }
  }
  close $channel
}

set netlist(modules) {}
read_netlist $option(-netlist)
set level_modules $netlist(modules)
set block_module ""
if {$option(-block_netlist) ne ""} {
  read_netlist $option(-block_netlist)
  set block_module [lindex [lrange $netlist(modules) [llength $level_modules] end] 0]
}

# The level's top is the module that no other instantiates
set instantiated {}
foreach module $netlist(modules) {
  foreach instance $netlist($module,instances) {
    dict set instantiated [lindex $instance 0] 1
  }
}
set tops {}
foreach module $level_modules {
  if {![dict exists $instantiated $module]} {
    lappend tops $module
  }
}
if {[llength $tops] != 1} {
  result FAIL "netlist:top" "expected one top module in $option(-netlist), found [llength $tops] ($tops)"
  finish
}
set top [lindex $tops 0]

foreach port $netlist($top,ports) {
  set port_width([lindex $port 0]) [lindex $port 2]
}
foreach name {clk ring_clk scan_en scan_in scan_out} {
  if {![info exists port_width($name)]} {
    result FAIL "netlist:ports" "$top has no port $name"
  }
}
if {$failures > 0} {
  finish
}
set chain_count $port_width(scan_in)

# Blocks of the level, numbered by the digits that end their instance names
set blocks {}
if {$block_module ne ""} {
  foreach instance $netlist($top,instances) {
    if {[lindex $instance 0] ne $block_module} {
      continue
    }
    set name [lindex $instance 1]
    if {![regexp {(\d+)$} $name -> number]} {
      result FAIL "netlist:blocks" "block instance $name has no number"
      continue
    }
    lappend blocks [list [scan $number %d] $name]
  }
  set blocks [lsort -integer -index 0 $blocks]
  if {$blocks eq {}} {
    result FAIL "netlist:blocks" "$top has no instance of $block_module"
  }
}

# Scan flops (SDFH*) and flops that have no scan path
proc collect_flops {module prefix} {
  global netlist scan_flop plain_flops
  foreach instance $netlist($module,instances) {
    lassign $instance cell name
    if {[string match SDF* $cell]} {
      set scan_flop($prefix$name) $cell
    } elseif {[string match DFF* $cell]} {
      lappend plain_flops $prefix$name
    }
  }
}

array set scan_flop {}
set plain_flops {}
collect_flops $top ""
foreach block $blocks {
  collect_flops $block_module "[lindex $block 1]."
}

# -----------------------------------------------------------------------------
# Chain tables
# -----------------------------------------------------------------------------

# Database names escape brackets and slashes, netlist names do not
proc read_table {path} {
  set rows {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split [string trimright $line "\r"] "\t"]
    lassign $fields chain clock position instance
    if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $position]
        || $clock ni {clk ring_clk} || $instance eq ""} {
      result FAIL "table:format" "$path line $number: $line"
      continue
    }
    regsub -all {\\(.)} $instance {\1} instance
    lappend rows [list [scan $chain %d] $clock [scan $position %d] $instance]
  }
  close $channel
  if {$rows eq {}} {
    result FAIL "table:format" "$path holds no flops"
  }
  return $rows
}

set rows [read_table $option(-table)]
set own_chains 0
foreach row $rows {
  set own_chains [expr {max($own_chains, [lindex $row 0] + 1)}]
}

# A block's chain j enters the level on bit own + number * block chains + j
if {$blocks ne {}} {
  set block_rows [read_table $option(-block_table)]
  set block_chains 0
  foreach row $block_rows {
    set block_chains [expr {max($block_chains, [lindex $row 0] + 1)}]
  }
  foreach port $netlist($block_module,ports) {
    if {[lindex $port 0] eq "scan_in" && [lindex $port 2] != $block_chains} {
      result FAIL "table:chains" "$block_module has [lindex $port 2] scan inputs, its table $block_chains chains"
    }
  }
  foreach block $blocks {
    lassign $block number name
    foreach row $block_rows {
      lassign $row chain clock position instance
      lappend rows [list [expr {$own_chains + $number * $block_chains + $chain}] $clock $position "$name.$instance"]
    }
  }
}

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

array set chain_clock {}
array set member {}
array set seen {}
set unknown {}
foreach row $rows {
  lassign $row chain clock position instance
  if {$chain >= $chain_count} {
    result FAIL "table:chains" "chain $chain is beyond scan_in\[[expr {$chain_count - 1}]:0\]"
    continue
  }
  if {[info exists seen($instance)]} {
    result FAIL "table:instance" "$instance is listed twice (chain $chain position $position, $seen($instance))"
    continue
  }
  set seen($instance) "chain $chain position $position"
  if {![info exists scan_flop($instance)]} {
    lappend unknown "$instance (chain $chain position $position)"
  }
  if {[info exists member($chain,$position)]} {
    result FAIL "table:position" "chain $chain position $position is given twice"
    continue
  }
  set member($chain,$position) $instance
  lappend chain_clock($chain) $clock
}

if {$unknown ne {}} {
  result FAIL "table:instance" "[llength $unknown] table entries name no scan flop of the netlist: [join [lrange $unknown 0 4] {, }]"
}

set flop_total 0
set longest 0
set length_list {}
set ring_list {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists chain_clock($chain)]} {
    result FAIL "table:chains" "chain $chain (scan_in\[$chain\]) has no flops in the table"
    lappend length_list 0
    lappend ring_list 0
    continue
  }
  set length [llength $chain_clock($chain)]
  for {set position 0} {$position < $length} {incr position} {
    if {![info exists member($chain,$position)]} {
      result FAIL "table:position" "chain $chain has no flop at position $position of $length"
      break
    }
  }
  set clocks [lsort -unique $chain_clock($chain)]
  if {[llength $clocks] > 1} {
    result FAIL "chain:clock" "chain $chain mixes clocks $clocks in the table"
  }
  if {$length > $option(-max_chain)} {
    result FAIL "chain:length" "chain $chain holds $length flops, more than $option(-max_chain)"
  }
  incr flop_total $length
  set longest [expr {max($longest, $length)}]
  lappend length_list $length
  lappend ring_list [expr {[lindex $clocks 0] eq "ring_clk"}]
}

set unchained {}
foreach instance [lsort [array names scan_flop]] {
  if {![info exists seen($instance)]} {
    lappend unchained $instance
  }
}
if {$unchained ne {}} {
  result FAIL "table:unchained" "[llength $unchained] scan flops are on no chain: [join [lrange $unchained 0 4]]"
}
if {$plain_flops ne {}} {
  result FAIL "netlist:unscanned" "[llength $plain_flops] flops have no scan path: [join [lrange $plain_flops 0 4]]"
}

puts [format "%-9s %-24s %s" INFO "scan:summary" \
  "$option(-level): $chain_count chains, $flop_total flops in the tables, [array size scan_flop] scan flops in the netlist, longest chain $longest"]

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Logic cells are written from Liberty. Clock gates, which Liberty gives as
# a state table, have a model of their own here. Cells without pins (taps
# and fill) get empty modules.
set cell_model $cells/asap7_cells.v
set cell_stamp $cells/liberty.txt
set stamp_text [join [lsort $option(-liberty)] "\n"]
set stale 1
if {[file exists $cell_model] && [file exists $cell_stamp]} {
  set channel [open $cell_stamp]
  set stale [expr {[read $channel] ne $stamp_text}]
  close $channel
}

# Levels that run side by side share the models, so each is written under a
# name of its own and then renamed
if {$stale} {
  set partial $cells/asap7_cells.[pid]
  set channel [open $partial.ys w]
  foreach path [lsort $option(-liberty)] {
    puts $channel "read_liberty -ignore_miss_func $path"
  }
  puts $channel "write_verilog -noattr $partial.v"
  close $channel
  if {![run_tool "sim:models" $partial.log yosys -q -s $partial.ys]} {
    finish
  }
  file rename -force $partial.v $cell_model
  set channel [open $partial.txt w]
  puts -nonewline $channel $stamp_text
  close $channel
  file rename -force $partial.txt $cell_stamp
  file delete $partial.ys $partial.log
}

proc module_names {path} {
  set channel [open $path]
  set names [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $channel]]
  close $channel
  set result {}
  foreach {match name} $names {
    lappend result $name
  }
  return $result
}

set icg_model $script_dir/scan_sim_icg.sv
set modeled {}
foreach path [concat [list $cell_model] $option(-models)] {
  foreach name [module_names $path] {
    dict set modeled $name 1
  }
}
set channel [open $icg_model]
foreach {match name} [regexp -all -inline -line {^`scan_sim_icg\((\w+)\)} [read $channel]] {
  dict set modeled $name 1
}
close $channel
foreach module $netlist(modules) {
  dict set modeled $module 1
}

set stubs {}
set unmodeled {}
foreach module $netlist(modules) {
  foreach instance $netlist($module,instances) {
    lassign $instance cell name portless
    if {[dict exists $modeled $cell]} {
      continue
    }
    if {$portless} {
      dict set stubs $cell 1
    } else {
      dict set unmodeled $cell 1
    }
  }
}
if {$unmodeled ne {}} {
  result FAIL "netlist:cells" "no model for [dict keys $unmodeled]"
}
set channel [open $work/stubs.v w]
foreach cell [dict keys $stubs] {
  puts $channel "module $cell;\nendmodule"
}
close $channel

if {[array size member] == 0 || $unmodeled ne {}} {
  finish
}

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

proc escaped {name} {
  return "\\$name "
}

set channel [open $work/scan_sim_size.svh w]
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam int LONGEST = [expr {max($longest, 1)}];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $length_list {, }]};"
puts $channel "localparam bit ON_RING \[CHAINS\] = '{[join $ring_list {, }]};"
close $channel

# Inputs other than clocks and scan are held low
set channel [open $work/scan_sim_dut.svh w]
set connections {}
foreach port $netlist($top,ports) {
  lassign $port name direction width
  if {$name in {clk ring_clk scan_en scan_in scan_out}} {
    lappend connections "    .[escaped $name]([escaped $name])"
  } elseif {$direction eq "input"} {
    lappend connections "    .[escaped $name]('0)"
  } else {
    lappend connections "    .[escaped $name]()"
  }
}
puts $channel "[escaped $top] dut (\n[join $connections ",\n"]\n);\n"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $length_list $chain]
  if {$length == 0} {
    continue
  }
  set bits {}
  for {set position [expr {$length - 1}]} {$position >= 0} {incr position -1} {
    if {![info exists member($chain,$position)]} {
      lappend bits "1'b0"
      continue
    }
    set instance $member($chain,$position)
    set path dut
    set hierarchy $instance
    foreach block $blocks {
      set prefix "[lindex $block 1]."
      if {[string first $prefix $instance] == 0} {
        set path "dut.[escaped [lindex $block 1]]"
        set hierarchy [string range $instance [string length $prefix] end]
        break
      }
    }
    if {[info exists scan_flop($instance)]} {
      lappend bits "$path.[escaped $hierarchy].QN"
    } else {
      lappend bits "1'b0"
    }
  }
  puts $channel "assign state\[$chain\] = LONGEST'({\n  [join $bits ",\n  "]});"
}
close $channel

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

set sources [list $cell_model $icg_model $work/stubs.v {*}$option(-models)]
if {$option(-block_netlist) ne ""} {
  lappend sources $option(-block_netlist)
}
lappend sources $option(-netlist) $script_dir/scan_sim_tb.sv

set build_start [clock seconds]
file delete -force $work/obj
set built [run_tool "sim:build" $work/verilator.log \
  verilator --binary --top-module scan_sim_tb --Mdir $work/obj --timescale 1ns/1ps \
    --build-jobs $option(-threads) --verilate-jobs $option(-threads) \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    +incdir+$work {*}$sources]
set build_seconds [expr {[clock seconds] - $build_start}]
if {!$built} {
  finish
}

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

set run_start [clock seconds]
set run_ok [run_tool "sim:run" $work/simulation.log $work/obj/Vscan_sim_tb]
set run_seconds [expr {[clock seconds] - $run_start}]

set channel [open $work/simulation.log]
set done 0
while {[gets $channel line] >= 0} {
  if {[regexp {^FAIL\s+(\S+)\s+(.*)$} $line -> item detail]} {
    if {[regexp {chain (\d+) position (\d+)} $detail -> chain position] && [info exists member($chain,$position)]} {
      append detail " ($member($chain,$position))"
    }
    result FAIL $item $detail
  } elseif {[regexp {^SCAN DONE (.*)$} $line -> detail]} {
    set done 1
    puts [format "%-9s %-24s %s" INFO "scan:simulation" \
      "$detail, build $build_seconds s, run $run_seconds s"]
  }
}
close $channel
if {$run_ok && !$done} {
  result FAIL "sim:run" "the simulation ended early, see $work/simulation.log"
}

finish
