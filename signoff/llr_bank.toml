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

# The bank's own bench, for holds that the top's credit never makes and
# beats written while the emission is frozen
[[extra_bench]]
top   = "llr_bank_tb"
files = ["tb/llr_bank_tb.sv"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement"

# The spare cells (spare_*) need no entry: with their inputs tied and their
# outputs open, the structure check found none of them among latches,
# constant outputs, unread inputs or undriven nets (bank-spare-1), and an entry
# that matches nothing fails.

# Lock-up latches at the chain ends
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lock-up latch, open while the clock is low, that holds the scan output for half a shift period into the top's scan cells"

# Port budgets of the partition from the routed timing of top-route-51 and
# top-route-52 (the budgets of release 1.2) and of top-route-60 on
# bank-route-31 (release 1.2), the looser of each pair but for the ingress
# data, which keeps release 1.2's, written by scripts/port_budgets.py (make
# budget-contract). Every named entry is tighter than the entry for every
# port.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.035, 0.450]
output_ns = [-0.005, 0.295]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "in_data*"
modes     = ["func"]
input_ns  = [-0.015, 0.680]

[[timing.port]]
name      = "in_plane*"
modes     = ["func"]
input_ns  = [-0.005, 0.580]

[[timing.port]]
name      = "in_slot*"
modes     = ["func"]
input_ns  = [-0.005, 0.545]

[[timing.port]]
name      = "in_valid"
modes     = ["func"]
input_ns  = [-0.020, 0.540]

[[timing.port]]
name      = "in_word*"
modes     = ["func"]
input_ns  = [0.000, 0.585]

[[timing.port]]
name      = "cmd_die*"
modes     = ["func"]
input_ns  = [0.025, 0.730]

[[timing.port]]
name      = "cmd_op"
modes     = ["func"]
input_ns  = [0.025, 0.720]

[[timing.port]]
name      = "cmd_page*"
modes     = ["func"]
input_ns  = [0.035, 0.690]

[[timing.port]]
name      = "cmd_slot*"
modes     = ["func"]
input_ns  = [0.025, 0.730]

[[timing.port]]
name      = "cmd_valid"
modes     = ["func"]
input_ns  = [0.010, 0.645]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["func"]
input_ns  = [0.000, 0.710]

[[timing.port]]
name      = "cfg_data*"
modes     = ["func"]
input_ns  = [0.015, 0.740]

[[timing.port]]
name      = "cfg_valid"
modes     = ["func"]
input_ns  = [0.020, 0.645]

[[timing.port]]
name      = "emit_hold"
modes     = ["func"]
input_ns  = [0.005, 0.550]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.025, 0.450]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.005, 0.560]

[[timing.port]]
name      = "in_ready"
modes     = ["func"]
output_ns = [-0.075, 0.475]

[[timing.port]]
name      = "llr_data*"
modes     = ["func"]
output_ns = [-0.115, 0.395]

[[timing.port]]
name      = "llr_valid"
modes     = ["func"]
output_ns = [-0.025, 0.705]

[[timing.port]]
name      = "hist_count*"
modes     = ["func"]
output_ns = [-0.110, 0.340]

[[timing.port]]
name      = "hist_valid"
modes     = ["func"]
output_ns = [-0.015, 0.610]

[[timing.port]]
name      = "slot_full*"
modes     = ["func"]
output_ns = [-0.005, 0.745]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.070, 0.295]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.035, 4.000]
output_ns = [-0.005, 4.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "in_data*"
modes     = ["shift"]
input_ns  = [-0.015, 4.000]

[[timing.port]]
name      = "in_plane*"
modes     = ["shift"]
input_ns  = [-0.005, 4.000]

[[timing.port]]
name      = "in_slot*"
modes     = ["shift"]
input_ns  = [-0.005, 4.000]

[[timing.port]]
name      = "in_valid"
modes     = ["shift"]
input_ns  = [-0.020, 4.000]

[[timing.port]]
name      = "in_word*"
modes     = ["shift"]
input_ns  = [0.000, 4.000]

[[timing.port]]
name      = "cmd_die*"
modes     = ["shift"]
input_ns  = [0.025, 4.000]

[[timing.port]]
name      = "cmd_op"
modes     = ["shift"]
input_ns  = [0.025, 4.000]

[[timing.port]]
name      = "cmd_slot*"
modes     = ["shift"]
input_ns  = [0.025, 4.000]

[[timing.port]]
name      = "cmd_valid"
modes     = ["shift"]
input_ns  = [0.010, 4.000]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["shift"]
input_ns  = [0.000, 4.000]

[[timing.port]]
name      = "cfg_data*"
modes     = ["shift"]
input_ns  = [0.015, 4.000]

[[timing.port]]
name      = "cfg_valid"
modes     = ["shift"]
input_ns  = [0.020, 4.000]

[[timing.port]]
name      = "emit_hold"
modes     = ["shift"]
input_ns  = [0.005, 4.000]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [-0.025, 4.000]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [-0.005, 4.000]

[[timing.port]]
name      = "in_ready"
modes     = ["shift"]
output_ns = [-0.075, 4.000]

[[timing.port]]
name      = "llr_data*"
modes     = ["shift"]
output_ns = [-0.115, 4.000]

[[timing.port]]
name      = "llr_valid"
modes     = ["shift"]
output_ns = [-0.025, 4.000]

[[timing.port]]
name      = "hist_count*"
modes     = ["shift"]
output_ns = [-0.110, 4.000]

[[timing.port]]
name      = "hist_valid"
modes     = ["shift"]
output_ns = [-0.015, 4.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.070, 4.000]
