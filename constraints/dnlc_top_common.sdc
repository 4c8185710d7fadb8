# =============================================================================
# dnlc_top_common.sdc  Top level constraints shared by both modes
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

# The miss name store and the fill queue have only a typical Liberty view, so
# their own delays take 10%. The banks have a view for each corner and keep
# the 5% of every other cell.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports {lkp_ready inv_ready rsp_valid rsp_data[*]}]
set_load 8 [get_ports {miss_valid miss_data[*] fill_credit}]
set_load 4 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

# -----------------------------------------------------------------------------
# Scan chains by clock
# -----------------------------------------------------------------------------

# The ring_clk flops fill the last chain of the top (31) and the last chain of
# each bank (23), which reach the east edge as bits 31, 55, 79, 103 and 127.
# Their scan ports are timed on ring_clk, all others on clk.
set ring_chains {31 55 79 103 127}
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
# Resets
# -----------------------------------------------------------------------------

# rst_n is asynchronous and is sampled only by its two-flop synchronizer. The
# bound of one clk period keeps the wire to the first stage short.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer takes an edge at any phase of clk, so rst_n has no hold
# check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and is sampled only by its two-flop synchronizer
# on ring_clk. It is bounded like rst_n, far inside its eight-cycle minimum.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports ring_rst_n]

# The synchronizer takes an edge at any phase of ring_clk, so ring_rst_n has
# no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Ring node crossings
# -----------------------------------------------------------------------------

set node u_ring_node

# ring_clk to clk: the request toggle into its synchronizer, and the held
# control word into the core copy, which loads only once the toggle has
# passed the synchronizer. The core copy loads at least two clk cycles after
# the toggle reaches the first stage, so a bound of one clk period on both
# paths lets the held word settle a whole cycle before it is taken.
set ring_launch  [get_cells "$node/request\$* $node/control_hold*"]
set core_capture [list {*}[get_pins $node/u_request_sync/sync_stage1*/D] \
                       {*}[get_pins $node/control\[*/D]]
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
