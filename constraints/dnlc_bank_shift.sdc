# =============================================================================
# dnlc_bank_shift.sdc  Bank partition constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is left free here, so that its paths to the scan-enable pins and
# the clock gates' test enables are timed against the shift clock. Both
# inputs of every scan mux are timed with it.

source constraints/dnlc_bank_common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Core pins split the 10 ns shift cycle as the top's ports do, 4.5 ns outside.
# Scan ports get the top's 4.5 ns at the east edge plus 250 ps of wiring to a
# bank pin, and the ring keeps its functional budgets, since ring_clk does not
# change.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Requests, fills, readies, configuration and core reset
set core_in [get_ports {req_lkp_valid req_lkp_data[*] req_inv_valid req_inv_data[*]
                        fill_valid fill_last fill_data[*] rsp_ready miss_ready
                        cfg_cache_enable cfg_negative_enable rst_n}]
set_input_delay  {*}$core -max 4500 $core_in
set_input_delay  {*}$core -min 0    $core_in

# Responses, misses and credits
set core_out [get_ports {req_credit rsp_valid rsp_data[*] miss_valid miss_last miss_data[*]
                         fill_rsp_credit}]
set_output_delay {*}$core -max 4500 $core_out
set_output_delay {*}$core -min 0    $core_out

# Ring and ring reset
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 5600 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4750 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan
set_input_delay  {*}$core -max 4750 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$core -max 4750 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4750 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 4750 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 4750 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out
