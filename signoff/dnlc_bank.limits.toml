# ==============================================================================
# dnlc_bank.limits.toml  Bank partition limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the estimate of 26,000 instances

# ------------------------------------------------------------------------------
# IR drop, power and layers
# ------------------------------------------------------------------------------

# The rail limit is 3% at 1.25 times the virus power, which is 2.4% at the
# virus power itself because static drop is linear in current. The partition
# takes 1.1% of that and the top 1.3%, since the two levels' drops add.
[limits]
ir_drop_pct = 1.1

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Every array is read or written in every cycle of the virus.
[power]
workload                  = "test=virus"
macro_mw.fakeram7_128x64  = 3.0
macro_mw.fakeram_256x128  = 6.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core clock is an eighth of the LPDDR5X-8533 data rate (8533.3 MT/s),
# 1066.7 MHz.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Die cost
# ------------------------------------------------------------------------------

# The partition is a 1.4:1 rectangle at 56% utilization. The placed scan
# netlist of the frozen RTL takes about 9,130 um2 of cells and SRAMs, so the
# core at 56% is about 107.9 x 151.1 um, and with the core margin the
# outline is about 110.1 x 153.5 um = 16,900 um2.
[[goal]]
figure = "die_area_um2"
max    = 17000
