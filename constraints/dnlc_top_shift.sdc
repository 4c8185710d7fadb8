# =============================================================================
# dnlc_top_shift.sdc  Top level constraints in scan shift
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

source constraints/dnlc_top_common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port has the east edge's 4.5 ns at the 100 MHz shift clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Lookup, invalidation and response (north edge)
set north_in  [get_ports {lkp_valid lkp_data[*] inv_valid inv_data[*] rsp_ready}]
set north_out [get_ports {lkp_ready inv_ready rsp_valid rsp_data[*]}]
set_input_delay  {*}$core -max 4500 $north_in
set_input_delay  {*}$core -min 0    $north_in
set_output_delay {*}$core -max 4500 $north_out
set_output_delay {*}$core -min 0    $north_out

# Miss and fill (south edge)
set south_in  [get_ports {fill_valid fill_data[*] miss_ready}]
set south_out [get_ports {miss_valid miss_data[*] fill_credit}]
set_input_delay  {*}$core -max 4500 $south_in
set_input_delay  {*}$core -min 0    $south_in
set_output_delay {*}$core -max 4500 $south_out
set_output_delay {*}$core -min 0    $south_out

# Ring (east edge)
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan (east edge)
set_input_delay  {*}$core -max 4500 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$core -max 4500 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4500 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 4500 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 4500 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out
