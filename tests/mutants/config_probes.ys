# ==============================================================================
# config_probes.ys - table memory pins joined to the miter probes
# ==============================================================================

cd config_miter
connect -nounset -set golden_memory_enable \u_golden.table_enable
connect -nounset -set golden_memory_write \u_golden.table_write
connect -nounset -set golden_memory_address \u_golden.table_address
connect -nounset -set golden_low_half \u_golden.low_half
connect -nounset -set mutant_memory_enable \u_mutant.table_enable
connect -nounset -set mutant_memory_write \u_mutant.table_write
connect -nounset -set mutant_memory_address \u_mutant.table_address
connect -nounset -set mutant_low_half \u_mutant.low_half
connect -nounset -set golden_second_die \u_golden.second_die
connect -nounset -set mutant_second_die \u_mutant.second_die
connect -nounset -set golden_maps \u_golden.maps
connect -nounset -set mutant_maps \u_mutant.maps
connect -nounset -set golden_pending \u_golden.table_pending
connect -nounset -set mutant_pending \u_mutant.table_pending
cd ..
