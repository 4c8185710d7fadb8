# =============================================================================
# ir_combined.tcl  Static IR drop of both levels added per cell
# =============================================================================

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The limits hold at 1.25 times the virus power. Static drop is linear in the
# load current, so the drops that sign-off finds at the virus power are
# scaled by 1.25. A supply net and a ground net are separate rails.
set limit(rail)  3.0
set limit(clock) 2.0
set scale        1.25

# Shares of the levels at the virus power, printed beside their figures
set budget(bank,rail)  1.1
set budget(bank,clock) 0.3
set budget(top,rail)   1.3
set budget(top,clock)  1.3

# The nominal voltage of the ASAP7 typical Liberty, at which sign-off
# analyses power and IR drop
set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.7}]

# Clock cells are the buffers, inverters and gates reached from these ports
set clock_ports {clk ring_clk}
set clock_cells {BUF* INV* CKINV* HB* ICG*}

# Header of the instance voltage file of analyze_power_grid, which has a
# row for each instance terminal on the net
set header "Instance,Terminal,Layer,X location,Y location,Voltage"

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

proc verdict {ok item detail} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $detail
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "ir_combined: $failures failures"
    exit 1
  }
  puts "ir_combined: no failures"
  exit 0
}

# An input that is missing or unreadable ends the check
proc stop {detail} {
  result FAIL input $detail
  finish
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Percent of the supply and millivolts of a drop in volts
proc shown {drop} {
  global supply
  return [format "%.2f%% (%.2f mV)" [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set lefs [expr {[info exists ::env(IR_LEFS)] ? $::env(IR_LEFS) : {}}]

foreach name {IR_BANK_DB IR_TOP_DB IR_BANK_SIGNOFF IR_TOP_SIGNOFF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![string is double -strict $supply] || $supply <= 0} {
  stop "the supply $supply is not a voltage"
}

proc open_database {path} {
  global lefs
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

# Worst drop of each instance on one net, as a dict of instance name to
# {drop terminal}. The file is read strictly, so that a change of format
# stops the check instead of passing it.
proc read_voltages {file nominal} {
  global header
  set stream [open $file]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  if {[lindex $lines 0] ne $header} {
    stop "$file has the header '[lindex $lines 0]', expected '$header'"
  }
  set drops [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || $instance eq {} || $terminal eq {} || $layer eq {}
        || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is double -strict $voltage]} {
      stop "$file line $number is not an instance voltage: '$line'"
    }
    set name [plain $instance]
    set drop [expr {abs($voltage - $nominal)}]
    if {![dict exists $drops $name] || $drop > [lindex [dict get $drops $name] 0]} {
      dict set drops $name [list $drop $terminal]
    }
  }
  if {[dict size $drops] == 0} {
    stop "$file holds no instance"
  }
  return $drops
}

# A figure of the level's sign-off report, from its flat table of figures
proc signoff_figure {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {"figures":\s*\{([^\}]*)\}} $text -> figures]
      || ![regexp "\"$name\":\\s*(\[-+0-9.eE\]+)" $figures -> value]
      || ![string is double -strict $value]} {
    stop "$file has no figure $name"
  }
  return $value
}

# Buffers, inverters and gates reached from the clock ports, as a dict of
# instance name to master. A gate is followed from its clock pin only.
proc find_clock_cells {block} {
  global clock_ports clock_cells
  set found [dict create]
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "[$block getName] has no $port port"
    }
    lappend nets [$bterm getNet]
  }
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   [plain [$inst getName]]
      if {![$iterm isInputSignal] || [dict exists $found $name]} {
        continue
      }
      set clock_cell 0
      foreach pattern $clock_cells {
        if {[string match $pattern $master]} {
          set clock_cell 1
        }
      }
      if {!$clock_cell || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      dict set found $name $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# Each level gives its supply nets and, for every net, the worst drop of each
# instance. Every placed instance on a net must have a voltage, and every
# voltage an instance, or the files belong to another database.
foreach level {bank top} {
  set block($level) [open_database $::env(IR_[string toupper $level]_DB)]
  set folder($level) $::env(IR_[string toupper $level]_SIGNOFF)
  set names [dict create]
  foreach inst [$block($level) getInsts] {
    dict set names [plain [$inst getName]] $inst
  }

  set nets($level) {}
  foreach net [$block($level) getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [$net getITerms] eq {}} {
      continue
    }
    set net_name [$net getName]
    set file [file join $folder($level) ir $net_name.voltage.csv]
    if {![file readable $file]} {
      stop "$file is missing"
    }
    set nominal [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    set drops($level,$net_name) [read_voltages $file $nominal]
    lappend nets($level) $net_name

    set missing {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isPlaced] && ![dict exists $drops($level,$net_name) [plain [$inst getName]]]} {
        lappend missing [plain [$inst getName]]
      }
    }
    set unknown [lmap name [dict keys $drops($level,$net_name)] {
      expr {[dict exists $names $name] ? [continue] : $name}
    }]
    if {$missing ne {} || $unknown ne {}} {
      stop "$file does not match [$block($level) getName]: [llength $missing] instances without a voltage\
        [lrange $missing 0 2], [llength $unknown] voltages of no instance [lrange $unknown 0 2]"
    }
  }
  set nets($level) [lsort $nets($level)]
  if {$nets($level) eq {}} {
    stop "[$block($level) getName] has no supply net on any cell"
  }

  set clocks($level) [find_clock_cells $block($level)]
  if {[dict size $clocks($level)] == 0} {
    stop "no clock cell found from the ports $clock_ports of [$block($level) getName]"
  }
  result INFO "$level:clock_cells" \
    "[dict size $clocks($level)] buffers, inverters and gates from the ports $clock_ports"

  # The load cells are those with a signal pin, as in sign-off's own figure,
  # which must agree with the files: the same supply and the same worst drop
  set load_worst 0.0
  foreach net_name $nets($level) {
    dict for {name entry} $drops($level,$net_name) {
      set master [[dict get $names $name] getMaster]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set load_worst [expr {max($load_worst, [lindex $entry 0])}]
          break
        }
      }
    }
  }
  set report [file join $folder($level) report.json]
  if {![file readable $report]} {
    stop "$report is missing"
  }
  set figure_pct [signoff_figure $report ir_drop_pct]
  set figure_mv  [signoff_figure $report ir_drop_mv]
  if {$figure_pct <= 0} {
    stop "$report gives a drop of $figure_pct%"
  }
  set report_supply [expr {$figure_mv / $figure_pct / 10.0}]
  verdict [expr {abs($report_supply - $supply) <= 0.01 * $supply}] "$level:supply" \
    [format "%.3f V from sign-off's %.4g mV and %.4g%%, %.3f V here" \
      $report_supply $figure_mv $figure_pct $supply]
  verdict [expr {abs(1000.0 * $load_worst - $figure_mv) <= 0.01}] "$level:files" \
    [format "worst drop %.3f mV in the files, %.3f mV in sign-off's report" \
      [expr {1000.0 * $load_worst}] $figure_mv]
}

if {$nets(bank) ne $nets(top)} {
  stop "the bank has the supply nets $nets(bank), the top $nets(top)"
}

# -----------------------------------------------------------------------------
# Partition copies
# -----------------------------------------------------------------------------

# The solver ties all supply pins of a copy to one terminal node through
# 1 mOhm each, so the top gives one voltage for each copy and net. That
# voltage stands for every pin of the copy, and the worst row is taken.
set bank_name [$block(bank) getName]
set copies {}
foreach inst [$block(top) getInsts] {
  if {[[$inst getMaster] getName] eq $bank_name} {
    lappend copies [plain [$inst getName]]
  }
}
set copies [lsort $copies]
if {$copies eq {}} {
  stop "the top holds no copy of $bank_name"
}

# Worst entry {drop name} of a level on one net, over some instances
proc worst_of {level net_name names} {
  global drops
  if {$names eq {}} {
    stop "no $level cell to judge on $net_name"
  }
  set worst {-1.0 {}}
  foreach name $names {
    set drop [lindex [dict get $drops($level,$net_name) $name] 0]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name]
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Instance tables
# -----------------------------------------------------------------------------

# With IR_TABLES set, every instance of the assembled top is written with its
# box in the top's coordinates and the same drops that are judged below, one
# table a net, for the IR maps of scripts/ir_map.py.
proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDefUnits]}]]
}

proc kind_of {level inst} {
  global clocks
  set name   [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $clocks($level) $name]} {
    switch -glob $master {
      ICG*    { return "clock gate" }
      INV*    -
      CKINV*  { return "clock inverter" }
      default { return "clock buffer" }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return [expr {$master eq [$::block(bank) getName] ? "partition" : "macro"}]
  }
  return cell
}

# A box of the bank placed as one copy. The copy's abstract must have the
# bank's die as its outline, or the cells land in the wrong place.
proc placed_box {copy box} {
  global bank_die
  set outline [$copy getBBox]
  set width   [expr {[$bank_die xMax] - [$bank_die xMin]}]
  set height  [expr {[$bank_die yMax] - [$bank_die yMin]}]
  lassign [lmap value $box origin [list [$bank_die xMin] [$bank_die yMin] [$bank_die xMin] [$bank_die yMin]] {
    expr {$value - $origin}
  }] x0 y0 x1 y1
  switch [$copy getOrient] {
    R0      { }
    MY      { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX      { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180    {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { stop "[plain [$copy getName]] is placed [$copy getOrient], which the tables do not map" }
  }
  return [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
    [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
}

if {[info exists ::env(IR_TABLES)]} {
  set bank_die [$block(bank) getDieArea]
  set bank_size [list [expr {[$bank_die xMax] - [$bank_die xMin]}] [expr {[$bank_die yMax] - [$bank_die yMin]}]]
  if {[$block(bank) getDefUnits] != [$block(top) getDefUnits]} {
    stop "the bank has [$block(bank) getDefUnits] units a micron, the top [$block(top) getDefUnits]"
  }
  foreach copy $copies {
    set outline [[$block(top) findInst $copy] getBBox]
    set size [list [$outline getDX] [$outline getDY]]
    if {$size ne $bank_size} {
      stop "$copy is [join $size { x }] in the top, the bank's die [join $bank_size { x }]"
    }
  }
  foreach level {bank top} {
    set insts($level) [dict create]
    foreach inst [$block($level) getInsts] {
      dict set insts($level) [plain [$inst getName]] $inst
    }
  }
  set die [$block(top) getDieArea]
  file mkdir $::env(IR_TABLES)

  foreach net_name $nets(top) {
    set stream [open [file join $::env(IR_TABLES) $net_name.csv] w]
    puts $stream "# supply_v $supply"
    puts $stream "# scale $scale"
    puts $stream "# limit_pct rail $limit(rail) clock $limit(clock)"
    puts $stream "# share_pct bank_rail $budget(bank,rail) bank_clock $budget(bank,clock)\
      top_rail $budget(top,rail) top_clock $budget(top,clock)"
    puts $stream "# die_um [join [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      microns $block(top) $edge
    }]]"
    puts $stream "Instance,Master,Level,Kind,X min,Y min,X max,Y max,Top mV,Bank mV,Combined pct"

    # Spine cells and the copies carry the top's drop alone
    dict for {name entry} $drops(top,$net_name) {
      set inst [dict get $insts(top) $name]
      set box  [$inst getBBox]
      set drop [lindex $entry 0]
      puts $stream [join [list $name [[$inst getMaster] getName] top [kind_of top $inst] \
        {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $block(top) $edge }] \
        [format %.4f [expr {1000.0 * $drop}]] 0.0000 \
        [format %.5f [expr {100.0 * $scale * $drop / $supply}]]] ,]
    }

    # Bank cells carry the drop at their copy's pins and their own
    dict for {name entry} $drops(bank,$net_name) {
      set inst [dict get $insts(bank) $name]
      set box  [$inst getBBox]
      set kind [kind_of bank $inst]
      set drop [lindex $entry 0]
      foreach copy $copies {
        set pin_drop [lindex [dict get $drops(top,$net_name) $copy] 0]
        set placed [placed_box [dict get $insts(top) $copy] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        puts $stream [join [list $copy/$name [[$inst getMaster] getName] bank $kind \
          {*}[lmap edge $placed { microns $block(top) $edge }] \
          [format %.4f [expr {1000.0 * $pin_drop}]] [format %.4f [expr {1000.0 * $drop}]] \
          [format %.5f [expr {100.0 * $scale * ($pin_drop + $drop) / $supply}]]] ,]
      }
    }
    close $stream
  }
  result INFO tables "[join $nets(top) {, }] in $::env(IR_TABLES)"
}

# -----------------------------------------------------------------------------
# Figures and verdicts
# -----------------------------------------------------------------------------

foreach net_name $nets(bank) {
  set spine [lmap name [dict keys $drops(top,$net_name)] {
    expr {$name in $copies ? [continue] : $name}
  }]
  set spine_clocks [lmap name [dict keys $clocks(top)] {
    expr {[dict exists $drops(top,$net_name) $name] ? $name : [continue]}
  }]
  set bank_clocks [lmap name [dict keys $clocks(bank)] {
    expr {[dict exists $drops(bank,$net_name) $name] ? $name : [continue]}
  }]
  if {[llength $spine_clocks] < [dict size $clocks(top)] || [llength $bank_clocks] < [dict size $clocks(bank)]} {
    stop "a clock cell has no voltage on $net_name"
  }
  foreach copy $copies {
    if {![dict exists $drops(top,$net_name) $copy]} {
      stop "$copy has no voltage on $net_name"
    }
  }

  # Each level at the virus power
  set worst(bank,rail)  [worst_of bank $net_name [dict keys $drops(bank,$net_name)]]
  set worst(bank,clock) [worst_of bank $net_name $bank_clocks]
  set worst(top,rail)   [worst_of top $net_name $spine]
  set worst(top,clock)  [worst_of top $net_name $spine_clocks]
  foreach level {bank top} {
    foreach kind {rail clock} {
      lassign $worst($level,$kind) drop name
      result INFO "$level:$kind:$net_name" \
        "[shown $drop] at $name at the virus power, share $budget($level,$kind)%"
    }
  }
  foreach copy $copies {
    set pin_drop [lindex [dict get $drops(top,$net_name) $copy] 0]
    result INFO "top:pins:$net_name" "[shown $pin_drop] at $copy at the virus power"
  }

  # Spine cells with the top's drop alone, bank cells with both, at 1.25 times
  foreach kind {rail clock} {
    lassign $worst(top,$kind) drop name
    set scaled [expr {$scale * $drop}]
    verdict [expr {100.0 * $scaled / $supply <= $limit($kind)}] "spine:$kind:$net_name" \
      "[shown $scaled] at $name, at most $limit($kind)%"
  }
  foreach copy $copies {
    set pin_drop [lindex [dict get $drops(top,$net_name) $copy] 0]
    foreach kind {rail clock} {
      lassign $worst(bank,$kind) drop name
      set scaled [expr {$scale * ($pin_drop + $drop)}]
      verdict [expr {100.0 * $scaled / $supply <= $limit($kind)}] "combined:$kind:$net_name" \
        [format "%s at %s/%s, at most %.1f%% (pins %.2f mV, cell %.2f mV at the virus power)" \
          [shown $scaled] $copy $name $limit($kind) [expr {1000.0 * $pin_drop}] [expr {1000.0 * $drop}]]
    }
  }
}

finish
