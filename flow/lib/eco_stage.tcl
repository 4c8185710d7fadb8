# =============================================================================
# eco_stage.tcl  Timing ECO of a routed level: repair, legalize, route again
# =============================================================================

# Read by each level's eco.tcl once it has read the routed database, its
# SDC and the SPEF of its finishing stage. Only new and resized cells move,
# and the nets that the repair edited or whose pins moved are routed again,
# with any whose wires the level's script dropped beforehand (both levels'
# first rounds drop every wire). DNLC_ECO_SETUP_MARGIN and DNLC_ECO_HOLD_MARGIN set the repairs'
# aims in ps, and DNLC_ECO_SLEW_MARGIN that of the slew repair in percent
# of the Liberty limit.

set block [ord::get_db_block]

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: setup endpoints failing [sta::endpoint_violation_count max]"
puts "eco: hold endpoints failing [sta::endpoint_violation_count min]"
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FASTROUTE_TCL)

remove_fillers
set cells_before [eco_cells $block]
set terms_before [eco_terms $block]
global_route -start_incremental

# Slew first, so that the timing repairs see the new drivers. Sign-off
# judges the slew on its own extraction, which read up to 0.5 ps past the
# limit where the flow's repairs, 20% inside it on estimated wires, saw none
# (run bank_route_6). repair_design on the routed level repairs on its own
# estimate and left those pins as they were, so the drivers of the nets
# whose extracted slew lies within the margin of the Liberty limit are
# sized up one step.
set slew_limit [sta::max_slew_check_limit]
set slew_resized [eco_upsize_slew_drivers $slew_limit $::env(DNLC_ECO_SLEW_MARGIN)]
puts "eco: [llength $slew_resized] slew drivers sized up, aim [expr {100 - $::env(DNLC_ECO_SLEW_MARGIN)}]% of $slew_limit ps"
report_check_types -max_slew -max_capacitance -violators

repair_timing -setup -setup_margin $::env(DNLC_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(DNLC_ECO_HOLD_MARGIN) -verbose

puts "eco: after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every cell that the repair left alone is locked, so that the legalizer
# moves only new and resized cells and no neighbour loses its wires
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}

detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}

set changed [eco_changed_insts $block $cells_before]
set added 0
foreach inst $changed {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $locked cells locked, $added added, [expr {[llength $changed] - $added}] resized or moved, $removed removed"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The resizer has already dropped the wires of the nets that it edited.
# Those of the other touched nets, on cells that the legalizer moved, are
# dropped here.
set touched [eco_touched_nets $block $terms_before $changed]
puts "eco: wires of [eco_destroy_wires $block $touched] of [llength $touched] touched nets destroyed"

# Markers that the level's own detailed route left (DNLC_ECO_BASE_DRC, its
# final marker report): the nets at them lose their wires too and are
# routed again from new guides with the rest, since more passes of the
# same route did not clear them (run top_route_9 stalled on 23 markers).
# A report without markers, as the bank's, changes nothing.
if {[info exists ::env(DNLC_ECO_BASE_DRC)] && $::env(DNLC_ECO_BASE_DRC) ne ""} {
  if {![file exists $::env(DNLC_ECO_BASE_DRC)]} {
    error "eco: no marker report $::env(DNLC_ECO_BASE_DRC)"
  }
  set marked [eco_marker_nets $block $::env(DNLC_ECO_BASE_DRC)]
  puts "eco: wires of [eco_destroy_wires $block $marked] of [llength $marked] nets at the base route's markers destroyed"
}

# Started on a routed database, the global router stops with GRT-0116 on
# overflow that the detailed router does not see, so its guides are taken
# as they are and the detailed route must end without markers.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
eco_detailed_route $block 4 \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers routing markers"
if {$markers != 0} {
  error "eco: detailed route ended with $markers markers"
}

# -----------------------------------------------------------------------------
# Fill and write
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final report stage reads 6_1_fill, as after the flow's own fill step
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
