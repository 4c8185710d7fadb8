# ==============================================================================
# dnlc_top.limits.toml  Top level limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 34000                      # twice the estimate of 17,000 own instances

# ------------------------------------------------------------------------------
# IR drop, power and layers
# ------------------------------------------------------------------------------

# The rail limit is 3% at 1.25 times the virus power, which is 2.4% at the
# virus power itself because static drop is linear in current. The top takes
# 1.3% of that, from the bumps to the partition pins, and each partition 1.1%.
[limits]
ir_drop_pct = 1.3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The fill queue is written and read in every cycle of the virus, so it counts
# as two 128x64 accesses.
[power]
workload                     = "test=virus"
macro_mw.fakeram7_64x256     = 6.0
macro_mw.fakeregfile_128x64  = 6.0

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
# Port budgets
# ------------------------------------------------------------------------------

# Lookup, invalidation and response face the adjacent protocol engine.
[[timing.port]]
name      = ["lkp_*", "inv_*", "rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Miss and fill face the distant table walker.
[[timing.port]]
name      = ["miss_*", "fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clock, reset and scan ports in functional mode.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every port in scan shift at 100 MHz gets the east edge's budget.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Throughput and hit latency
# ------------------------------------------------------------------------------

# Lookups accepted per 1000 cycles of evenly hashed traffic, one offered a cycle.
[[goal]]
figure = "bench_max_lookups_per_kcycle"
min    = 1000

# Longest uncontended hit, handshake to handshake, in core cycles.
[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 13

# ------------------------------------------------------------------------------
# Die cost
# ------------------------------------------------------------------------------

# Four partitions at their 56% outline (about 110.1 x 153.5 um each), a spine
# of about 72 um for the top's own cells and the buses across it, a channel
# between the rows of at most 10 um and edge gaps of 2 um: about
# 296 x 319 um = 94,500 um2.
[[goal]]
figure = "die_area_um2"
max    = 95000
