# =============================================================================
# dnlc_bank_common.sdc  Bank partition constraints shared by both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tag, child and name arrays have only a typical Liberty view, so their
# own delays take 10%.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Inputs are driven by top repeaters, and outputs see about 50 um of top wiring
# up to the first one. The timing views are written with ideal clock drivers,
# because the view would otherwise add the driver's delay to every arc
# (dnlc_timing_view is set only by the step that writes them).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::dnlc_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Scan chains by clock
# -----------------------------------------------------------------------------

# The ring_clk flops fill the last chain (23), whose ports are timed on
# ring_clk. All other chains are on clk.
set ring_chains {23}
foreach direction {in out} {
  set core_scan_$direction {}
  set ring_scan_$direction {}
  foreach port [get_ports scan_${direction}\[*\]] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain
    if {$chain in $ring_chains} {
      lappend ring_scan_$direction $port
    } else {
      lappend core_scan_$direction $port
    }
  }
}

# -----------------------------------------------------------------------------
# Ring node crossings
# -----------------------------------------------------------------------------

set node u_ring_node

# ring_clk to clk: the request toggle into its synchronizer, and the held
# control bit into the core copy, which loads only once the toggle has passed
# the synchronizer. The core copy loads at least two clk cycles after the
# toggle reaches the first stage, so a bound of one clk period on both paths
# lets the held bit settle a whole cycle before it is taken.
set ring_launch  [get_cells "$node/request\$* $node/control_hold*"]
set core_capture [list {*}[get_pins $node/u_request_sync/sync_stage1*/D] \
                       {*}[get_pins $node/control\$*/D]]
set_max_delay 937.5 -ignore_clock_latency -from $ring_launch -to $core_capture

# The two clocks have no phase relation, so these paths have no hold check.
set_false_path -hold -from $ring_launch -to $core_capture

# clk to ring_clk: the acknowledge toggle into its synchronizer, and the held
# counters into the ring copies, which load only once the acknowledge has
# passed the synchronizer, two ring_clk cycles later at the least. The same
# bound of one clk period leaves them settled long before.
set core_launch  [get_cells "$node/acknowledge\$* $node/counter_hold*"]
set ring_capture [list {*}[get_pins $node/u_acknowledge_sync/sync_stage1*/D] \
                       {*}[get_pins $node/counter_copy*/D]]
set_max_delay 937.5 -ignore_clock_latency -from $core_launch -to $ring_capture

# The two clocks have no phase relation, so these paths have no hold check.
set_false_path -hold -from $core_launch -to $ring_capture
