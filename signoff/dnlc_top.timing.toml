# ==============================================================================
# dnlc_top.timing.toml  Top level crossings and their bound
# ==============================================================================

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# Every crossing and asynchronous input is bounded to one clk period
[timing]
max_delay_ns = 0.938

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled only by its own two-flop reset synchronizer"

# ------------------------------------------------------------------------------
# Ring node
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node/request", "u_ring_node/acknowledge"]
reason = "request and acknowledge toggles of the ring node, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node/control_hold", "u_ring_node/counter_hold"]
reason = "held control word and counters, taken only once a toggle has passed its synchronizer"
