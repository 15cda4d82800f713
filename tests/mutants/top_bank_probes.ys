# ==============================================================================
# top_bank_probes.ys - bank port registers and stage valids to the probes
# ==============================================================================

# Nothing drives a probe before this, so -nounset removes no driver. A plain
# -set would also cut the aliases that proc and flatten gave the probe.
cd top_bank_idle
connect -nounset -set reset \u_bank.reset
connect -nounset -set start \u_bank.start
connect -nounset -set hold \u_bank.hold_q
connect -nounset -set next_valid \u_bank.u_emit_control.next_valid
connect -nounset -set read_valid \u_bank.u_emit_control.read_valid
connect -nounset -set plane_valid \u_bank.u_emit_control.plane_valid
connect -nounset -set region_valid \u_bank.u_emit_control.region_valid
connect -nounset -set read_lost \u_bank.u_emit_control.read_lost
connect -nounset -set next_word \u_bank.u_emit_control.next_word
connect -nounset -set next_segment \u_bank.u_emit_control.next_segment
cd ..
