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
# eco2.tcl defines its procedures and then reads the database, the
# constraints and the parasitics of the slow and then the fast corner; the
# wrapper below acts once both corners' parasitics are in, after those
# definitions and before the repair.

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

source [file join [file dirname [info script]] eco2.tcl]
