# =============================================================================
# pin_table.tcl  Placed signal pins of a database, by port
# =============================================================================

read_db $::env(PINS_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Pins by port
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index 0
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set base $name
  }

  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin_table: $name has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin_table: $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]

  # Edge that the shape touches
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    error "pin_table: $name is on no edge"
  }

  if {![info exists port_edge($base)]} {
    set port_edge($base) $edge
    set port_direction($base) [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    set port_positions($base) {}
    set port_layers($base) {}
  } elseif {$port_edge($base) ne $edge} {
    error "pin_table: $base lies on the $port_edge($base) and $edge edges"
  }
  lappend port_positions($base) [list $index $position]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $port_layers($base)} {
    lappend port_layers($base) $layer
  }
}

# -----------------------------------------------------------------------------
# One row a port, by edge and position
# -----------------------------------------------------------------------------

set rows {}
foreach base [array names port_edge] {
  set positions [lsort -real [lmap entry $port_positions($base) {lindex $entry 1}]]
  set bits [llength $positions]
  set low [lindex $positions 0]
  set high [lindex $positions end]

  # Mean spacing, and bit 0 at the low or the high end of the span
  set pitch ..
  set order ..
  if {$bits > 1} {
    set pitch [format %.3f [expr {($high - $low) / ($bits - 1)}]]
    set by_index [lsort -integer -index 0 $port_positions($base)]
    set order [expr {[lindex $by_index 0 1] < [lindex $by_index end 1] ? "low" : "high"}]
  }

  set edge_rank [lsearch {north east south west} $port_edge($base)]
  lappend rows [list $edge_rank $low \
    [list "``$base``" $port_direction($base) $bits $port_edge($base) \
       [join [lsort $port_layers($base)] ", "] \
       [format %.3f $low] [format %.3f $high] $pitch $order]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set heading {port dir bits edge layers {from (um)} {to (um)} {pitch (um)} {bit 0}}
set widths {}
for {set column 0} {$column < [llength $heading]} {incr column} {
  set width [string length [lindex $heading $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 2 $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set out [open $::env(PINS_OUT) w]
puts $out $rule
puts $out [string trimright [join [lmap width $widths text $heading {format %-*s $width $text}] "  "]]
puts $out $rule
foreach row $rows {
  set cells [lindex $row 2]
  puts $out [string trimright [join [lmap width $widths text $cells {format %-*s $width $text}] "  "]]
}
puts $out $rule
close $out
puts "pin_table: [llength $rows] ports of [$block getName] written to $::env(PINS_OUT)"
