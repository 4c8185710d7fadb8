# ==============================================================================
# dnlc_bank.toml  Sign-off configuration of the bank partition
# ==============================================================================

include = ["signoff/dnlc_bank.limits.toml", "signoff/dnlc_bank.timing.toml"]
design  = "designs/dnlc_bank.json"
patience = 4

[files]
synth = "build/dnlc_bank/results/asap7/dnlc_bank/base/1_2_yosys.v"
odb   = "build/dnlc_bank/results/asap7/dnlc_bank/$variant/6_final.odb"
gds   = "build/dnlc_bank/results/asap7/dnlc_bank/$variant/6_final.gds"

# The bank is signed after its timing ECO stage; -D variant=base judges the
# routed bank without it
[vars]
variant = "eco"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dnlc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dnlc_bank_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's memories, needed where the bench tests the bank in place
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power is read over the virus window alone, without reset, warm-up and drain
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
