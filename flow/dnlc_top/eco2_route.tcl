# =============================================================================
# eco2_route.tcl  Detailed route of the second ECO round, a session an attempt
# =============================================================================

# Reads the database and guides that eco2.tcl wrote ahead of its detailed
# route and routes them. A new cell can cover the only access point of an
# untouched neighbour's pin, and the router then stops with DRT-1231. The
# markers reached by then stay in that session's router, and a restart in
# the same session ends at exactly that count (run top_route_12, record
# section 7), so this session stops instead: it adds the named pins' nets
# to 6_eco_route_drop.txt, writes 6_eco_route.retry and fails, and the
# next attempt (flow/flow.mk, target eco2-top) starts from the same
# database with those nets' wires dropped. Any other failure, or markers
# left after the route, fail the stage.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] .. lib eco.tcl]

set results $::env(RESULTS_DIR)
set drop_file  $results/6_eco_route_drop.txt
set retry_file $results/6_eco_route.retry
file delete -force $retry_file

read_db $results/6_eco_pre_dr.odb
read_guides $results/6_eco_pre_dr.guide
set block [ord::get_db_block]

set dropped {}
if {[file exists $drop_file]} {
  set channel [open $drop_file]
  set dropped [split [string trim [read $channel]] "\n"]
  close $channel
}
puts "eco: wires of [eco_destroy_wires $block $dropped] of [llength $dropped] nets at pins without access dropped"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                     -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$pins eq ""} {
    error $message
  }
  set channel [open $drop_file a]
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net eq "NULL"} {
      error "eco: pin $pin without access has no net"
    }
    puts $channel [$net getName]
    puts "eco: pin $pin without access, net [$net getName] to be routed again"
  }
  close $channel
  set channel [open $retry_file w]
  puts $channel $pins
  close $channel
  error "eco: detailed route stopped with DRT-1231, to be started again in a new session"
}

set markers [drt::detailed_route_num_drvs]
puts "eco: $markers routing markers"
if {$markers != 0} {
  error "eco: detailed route ended with $markers markers"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final report stage reads 6_1_fill, as after the flow's own fill step;
# eco2.tcl wrote the constraints beside it
write_db $results/6_1_fill.odb
