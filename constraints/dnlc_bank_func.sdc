# =============================================================================
# dnlc_bank_func.sdc  Bank partition constraints in functional mode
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

source constraints/dnlc_bank_common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every pin is driven from a register on one side. Requests, fills, the two
# readies, the configuration bits and both resets come from top registers and
# are taken directly by the queue, fill and pop logic here. Responses, misses
# and credits leave from bank registers and are taken by top registers. The
# top wiring between a bank pin and a spine register is up to 150 um on M5 or
# M7. Figures are at SS with the 5% derate.
#
#   input, from a top register                         ps
#     top register clock to output                     70
#     150 um of M5 with two BUFx4                     155
#     top clock offset against the bank's mean         40
#     input delay, with 35 ps of margin               300   (610 left here)
#
#   output, into a top register                        ps
#     150 um of M5 with two BUFx4                     155
#     top register setup                               34
#     top clock offset against the bank's mean         40
#     top capture logic (arbiter, allocator, count)   371
#     output delay                                    600   (310 left here)
#
# Scan ports get the top's 375 ps at the east edge plus 250 ps for the wiring
# from there to a bank pin. Ring outputs get the top's 4.5 ns plus the same
# 250 ps, and a ring input gets the 5.25 ns that the previous bank may take
# after its own output budget plus 300 ps of wiring between banks (5.6 ns).
# Every minimum is 0, because the top times hold across the boundary against
# this partition's views.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Requests, fills, readies, configuration and core reset
set core_in [get_ports {req_lkp_valid req_lkp_data[*] req_inv_valid req_inv_data[*]
                        fill_valid fill_last fill_data[*] rsp_ready miss_ready
                        cfg_cache_enable cfg_negative_enable rst_n}]
set_input_delay  {*}$core -max 300 $core_in
set_input_delay  {*}$core -min 0   $core_in

# Responses, misses and credits
set core_out [get_ports {req_credit rsp_valid rsp_data[*] miss_valid miss_last miss_data[*]
                         fill_rsp_credit}]
set_output_delay {*}$core -max 600 $core_out
set_output_delay {*}$core -min 0   $core_out

# Ring and ring reset
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 5600 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4750 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan
set_input_delay  {*}$core -max 625 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max 625 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 625 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 625 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out
