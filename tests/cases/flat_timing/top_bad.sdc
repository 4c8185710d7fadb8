# =============================================================================
# top_bad.sdc  Case top constraints at a period too short
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 200 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_input_delay  -clock clk -max 100 [get_ports lkp]
set_input_delay  -clock clk -min 150 [get_ports lkp]
set_output_delay -clock clk -max 100 [get_ports rsp]
set_output_delay -clock clk -min 0   [get_ports rsp]
