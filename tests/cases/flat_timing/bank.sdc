# =============================================================================
# bank.sdc  Case bank constraints with an inner exception
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 938 [get_ports clk]

# -----------------------------------------------------------------------------
# Read path
# -----------------------------------------------------------------------------

# The array output is taken one cycle late, so its path has a bound of two
# periods.
set_multicycle_path -setup 2 -from [get_cells u_sram] -to [get_pins launch_reg/D]
set_multicycle_path -hold  1 -from [get_cells u_sram] -to [get_pins launch_reg/D]
