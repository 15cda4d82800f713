# ==============================================================================
# top_clear_probes.ys - mutant write buffer registers to the miter probes
# ==============================================================================

cd top_clear_miter
connect -nounset -set mutant_write_pointer \u_mutant.write_pointer
connect -nounset -set mutant_read_pointer \u_mutant.read_pointer
connect -nounset -set mutant_fill \u_mutant.fill
connect -nounset -set mutant_valid \u_mutant.entry_valid
connect -nounset -set mutant_entry_slot \u_mutant.entry_slot
cd ..
