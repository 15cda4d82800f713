# ==============================================================================
# root_gate_probes.ys - bank gate enables and clocks to the claims
# ==============================================================================

# Clock gates held as cells to count them: the list below must name every
# gate of the bank but the root
setattr -mod -set keep_hierarchy 1 clock_gate
flatten
select -assert-count 56 root_gate_check/t:clock_gate
setattr -mod -unset keep_hierarchy clock_gate
flatten

cd root_gate_check

# Root gate and the port gates, which hang on clk
connect -nounset -set root_enable \u_bank.root_enable
connect -nounset -set root_clk \u_bank.root_clk
connect -nounset -set in_clk \u_bank.in_clk
connect -nounset -set cmd_clk \u_bank.cmd_clk
connect -nounset -set cfg_clk \u_bank.cfg_clk

# Enables of the leaf gates under the root
connect -nounset -set leaf_enable[0] \u_bank.u_plane_gate.enable
connect -nounset -set leaf_enable[1] \u_bank.u_region_gate.enable
connect -nounset -set leaf_enable[2] \u_bank.u_output_gate.enable
connect -nounset -set leaf_enable[3] \u_bank.u_emit_control.u_control_gate.enable
connect -nounset -set leaf_enable[4] \u_bank.u_ingress.u_control_gate.enable
connect -nounset -set leaf_enable[5] \u_bank.u_ingress.g_entry[0].u_entry_gate.enable
connect -nounset -set leaf_enable[6] \u_bank.u_ingress.g_entry[1].u_entry_gate.enable
connect -nounset -set leaf_enable[7] \u_bank.u_ingress.g_entry[2].u_entry_gate.enable
connect -nounset -set leaf_enable[8] \u_bank.u_ingress.g_entry[3].u_entry_gate.enable
connect -nounset -set leaf_enable[9] \u_bank.u_ingress.g_entry[4].u_entry_gate.enable
connect -nounset -set leaf_enable[10] \u_bank.u_ingress.g_entry[5].u_entry_gate.enable
connect -nounset -set leaf_enable[11] \u_bank.u_ingress.g_entry[6].u_entry_gate.enable
connect -nounset -set leaf_enable[12] \u_bank.u_ingress.g_entry[7].u_entry_gate.enable
connect -nounset -set leaf_enable[13] \u_bank.g_plane_memory[0].u_plane_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[14] \u_bank.g_plane_memory[1].u_plane_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[15] \u_bank.g_plane_memory[2].u_plane_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[16] \u_bank.g_plane_memory[3].u_plane_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[17] \u_bank.g_plane_memory[4].u_plane_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[18] \u_bank.u_config.g_page[0].g_word[0].u_word_gate.enable
connect -nounset -set leaf_enable[19] \u_bank.u_config.g_page[0].g_word[1].u_word_gate.enable
connect -nounset -set leaf_enable[20] \u_bank.u_config.g_page[0].g_word[2].u_word_gate.enable
connect -nounset -set leaf_enable[21] \u_bank.u_config.g_page[0].g_word[3].u_word_gate.enable
connect -nounset -set leaf_enable[22] \u_bank.u_config.g_page[0].g_word[4].u_word_gate.enable
connect -nounset -set leaf_enable[23] \u_bank.u_config.g_page[0].g_word[5].u_word_gate.enable
connect -nounset -set leaf_enable[24] \u_bank.u_config.g_page[0].g_word[6].u_word_gate.enable
connect -nounset -set leaf_enable[25] \u_bank.u_config.g_page[0].g_word[7].u_word_gate.enable
connect -nounset -set leaf_enable[26] \u_bank.u_config.g_page[1].g_word[0].u_word_gate.enable
connect -nounset -set leaf_enable[27] \u_bank.u_config.g_page[1].g_word[1].u_word_gate.enable
connect -nounset -set leaf_enable[28] \u_bank.u_config.g_page[1].g_word[2].u_word_gate.enable
connect -nounset -set leaf_enable[29] \u_bank.u_config.g_page[1].g_word[3].u_word_gate.enable
connect -nounset -set leaf_enable[30] \u_bank.u_config.g_page[1].g_word[4].u_word_gate.enable
connect -nounset -set leaf_enable[31] \u_bank.u_config.g_page[1].g_word[5].u_word_gate.enable
connect -nounset -set leaf_enable[32] \u_bank.u_config.g_page[1].g_word[6].u_word_gate.enable
connect -nounset -set leaf_enable[33] \u_bank.u_config.g_page[1].g_word[7].u_word_gate.enable
connect -nounset -set leaf_enable[34] \u_bank.u_config.g_page[2].g_word[0].u_word_gate.enable
connect -nounset -set leaf_enable[35] \u_bank.u_config.g_page[2].g_word[1].u_word_gate.enable
connect -nounset -set leaf_enable[36] \u_bank.u_config.g_page[2].g_word[2].u_word_gate.enable
connect -nounset -set leaf_enable[37] \u_bank.u_config.g_page[2].g_word[3].u_word_gate.enable
connect -nounset -set leaf_enable[38] \u_bank.u_config.g_page[2].g_word[4].u_word_gate.enable
connect -nounset -set leaf_enable[39] \u_bank.u_config.g_page[2].g_word[5].u_word_gate.enable
connect -nounset -set leaf_enable[40] \u_bank.u_config.g_page[2].g_word[6].u_word_gate.enable
connect -nounset -set leaf_enable[41] \u_bank.u_config.g_page[2].g_word[7].u_word_gate.enable
connect -nounset -set leaf_enable[42] \u_bank.u_config.u_stage_gate.enable
connect -nounset -set leaf_enable[43] \u_bank.u_config.u_die_gate.enable
connect -nounset -set leaf_enable[44] \u_bank.u_config.u_map_gate.enable
connect -nounset -set leaf_enable[45] \u_bank.u_config.u_table_low_gate.enable
connect -nounset -set leaf_enable[46] \u_bank.u_config.u_table_high_gate.enable
connect -nounset -set leaf_enable[47] \u_bank.u_config.u_table_memory.u_clock_gate.enable
connect -nounset -set leaf_enable[48] \u_bank.u_histogram.u_increment_gate.enable
connect -nounset -set leaf_enable[49] \u_bank.u_histogram.u_bin_gate.enable
connect -nounset -set leaf_enable[50] \u_bank.u_histogram.u_control_gate.enable
connect -nounset -set leaf_enable[51] \u_bank.u_histogram.u_output_gate.enable
cd ..
