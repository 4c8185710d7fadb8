# ==============================================================================
# dnlc_bank.timing.toml  Partition port budgets and crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# Every crossing and asynchronous input is bounded to one clk period
[timing]
max_delay_ns = 0.9375

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The budgets are derived in the functional constraints of the bank, ahead of
# its port delays. Core pins take 300 ps on inputs from top registers and
# 600 ps on outputs into them, scan pins add 250 ps of top wiring to the top's
# budgets, and the ring's budgets chain one node to the next.
[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 4.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Requests, fills, readies, configuration, core reset, responses, misses,
# credits and the core clock
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n come from the top's reset registers and are timed as
# synchronous inputs, so they cross nothing here.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node/request", "u_ring_node/acknowledge"]
reason = "request and acknowledge toggles of the ring node, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node/control_hold", "u_ring_node/counter_hold"]
reason = "held control bit and counters, taken only once a toggle has passed its synchronizer"
