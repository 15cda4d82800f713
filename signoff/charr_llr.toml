# ==============================================================================
# charr_llr.toml - top-level sign-off configuration
# ==============================================================================

include = ["signoff/charr_llr.limits.toml", "signoff/charr_llr.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/charr_llr/synth.v"
def   = "build/charr_llr/final.def"
gds   = "build/charr_llr/final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["constraints/charr_llr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/charr_llr.shift.sdc"]

# SRAM macros inside the bank partitions
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Bank partition views from its own build
[[macro]]
name = "llr_bank"
lef  = "build/llr_bank/views/llr_bank.lef"
gds  = "build/llr_bank/final.gds"
lib  = { slow = "build/llr_bank/views/llr_bank_SS.lib", typical = "build/llr_bank/views/llr_bank_TT.lib", fast = "build/llr_bank/views/llr_bank_FF.lib" }

# The histogram run, which the design's list of twelve runs leaves out
[[extra_bench]]
top      = "charr_llr_tb"
files    = ["tb/charr_llr_tb.sv"]
plusargs = ["+test=hist_stall"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement"

# Port environment that the locked limits leave open
# Scan ports in functional mode carry no data and get a nominal budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Functional ports in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clock and reset inputs
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

# The spare cells (spare_*) need no entry: with their inputs tied and their
# outputs open, the structure check found none of them among latches,
# constant outputs, unread inputs or undriven nets (top-spare-1), and an entry
# that matches nothing fails.

# Tag bit 10 is reserved
[[allow]]
what   = "unread_input"
names  = ["ch0_tag[10]", "ch1_tag[10]", "ch2_tag[10]", "ch3_tag[10]", "ch4_tag[10]", "ch5_tag[10]", "ch6_tag[10]", "ch7_tag[10]"]
reason = "tag bit 10 is reserved and not read (CHARR-LLR Interface Specification, section 3.1)"

# The asynchronous reset enters the main synchronizer and one per port group
[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func"]
gated_by = ["reset_release"]
reason   = "asynchronous reset pin, sampled by two-stage synchronizers; rst_n is held low for at least two cycles of clk (CHARR-LLR Interface Specification, section 7), so every first stage samples it low on entry, and a port group's second stage is held until the banks leave reset"
