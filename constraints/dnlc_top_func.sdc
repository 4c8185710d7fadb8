# =============================================================================
# dnlc_top_func.sdc  Top level constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan_en low, so every scan flop takes its D input and
# every clock gate follows its enable. The layout flow leaves scan_en free
# (dnlc_scan_free), so that its repairs also see the shift paths. Its setup
# is checked in the shift mode against the 10 ns shift clock, since it never
# changes in functional operation. Hold stays, on clk only.
if {![info exists ::dnlc_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_ports scan_en]
}

source constraints/dnlc_top_common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Lookup, invalidation and response (north edge, protocol engine)
set north_in  [get_ports {lkp_valid lkp_data[*] inv_valid inv_data[*] rsp_ready}]
set north_out [get_ports {lkp_ready inv_ready rsp_valid rsp_data[*]}]
set_input_delay  {*}$core -max 375 $north_in
set_input_delay  {*}$core -min 0   $north_in
set_output_delay {*}$core -max 375 $north_out
set_output_delay {*}$core -min 0   $north_out

# Miss and fill (south edge, table walker)
set south_in  [get_ports {fill_valid fill_data[*] miss_ready}]
set south_out [get_ports {miss_valid miss_data[*] fill_credit}]
set_input_delay  {*}$core -max 470 $south_in
set_input_delay  {*}$core -min 0   $south_in
set_output_delay {*}$core -max 470 $south_out
set_output_delay {*}$core -min 0   $south_out

# Ring (east edge)
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan (east edge)
set_input_delay  {*}$core -max 375 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max 375 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 375 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 375 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# Scan chain ends
if {![info exists ::dnlc_scan_free]} {
  # The case analysis holds scan_en at 0, so every scan flop takes D and no
  # value from a scan_in port is captured. Setup is still checked at each bank
  # scan_in pin and chain head SI pin, because neither the bank's Liberty view
  # nor the scan flop's default arc is conditioned on scan_en.
  set_false_path -setup -from [get_ports {scan_in[*]}]

  # Each scan_out port is driven only by the last flop of a chain, directly or
  # through a bank scan_out pin, and is read outside only while scan_en is 1.
  # The bank's view gives that pin a plain clock-to-output arc, so the case
  # cannot reach it. Hold stays on both, the same check as in shift.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
