# ==============================================================================
# llr_bank.toml - bank partition sign-off configuration
# ==============================================================================

include = ["signoff/llr_bank.limits.toml", "signoff/llr_bank.power.toml"]
design  = "designs/llr_bank.json"

[files]
synth = "build/llr_bank/synth.v"
def   = "build/llr_bank/final.def"
gds   = "build/llr_bank/final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["constraints/llr_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_bank.shift.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement"

# Port budgets of the partition: the top's part of each crossing is 60% of
# the period, so the bank keeps the other 40%
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
