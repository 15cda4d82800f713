# ==============================================================================
# top_probes.ys - top registers and bank ports joined to the probes
# ==============================================================================

# Nothing drives a probe before this, so -nounset removes no driver. A plain
# -set would also cut the aliases that proc and flatten gave the probe.
cd top_ports

# Bank ports
connect -nounset -set bank_ready \u_top.bank_in_ready
connect -nounset -set bank_llr_valid \u_top.bank_llr_valid
connect -nounset -set bank_reset[0] \u_top.u_bank0.reset
connect -nounset -set bank_beat[0] \u_top.u_bank0.beat_valid
connect -nounset -set bank_clear[0] \u_top.u_bank0.clear
connect -nounset -set bank_start[0] \u_top.u_bank0.start
connect -nounset -set bank_hold[0] \u_top.u_bank0.hold_q
connect -nounset -set bank_reset[1] \u_top.u_bank1.reset
connect -nounset -set bank_beat[1] \u_top.u_bank1.beat_valid
connect -nounset -set bank_clear[1] \u_top.u_bank1.clear
connect -nounset -set bank_start[1] \u_top.u_bank1.start
connect -nounset -set bank_hold[1] \u_top.u_bank1.hold_q
connect -nounset -set bank_reset[2] \u_top.u_bank2.reset
connect -nounset -set bank_beat[2] \u_top.u_bank2.beat_valid
connect -nounset -set bank_clear[2] \u_top.u_bank2.clear
connect -nounset -set bank_start[2] \u_top.u_bank2.start
connect -nounset -set bank_hold[2] \u_top.u_bank2.hold_q
connect -nounset -set bank_reset[3] \u_top.u_bank3.reset
connect -nounset -set bank_beat[3] \u_top.u_bank3.beat_valid
connect -nounset -set bank_clear[3] \u_top.u_bank3.clear
connect -nounset -set bank_start[3] \u_top.u_bank3.start
connect -nounset -set bank_hold[3] \u_top.u_bank3.hold_q
connect -nounset -set bank_reset[4] \u_top.u_bank4.reset
connect -nounset -set bank_beat[4] \u_top.u_bank4.beat_valid
connect -nounset -set bank_clear[4] \u_top.u_bank4.clear
connect -nounset -set bank_start[4] \u_top.u_bank4.start
connect -nounset -set bank_hold[4] \u_top.u_bank4.hold_q
connect -nounset -set bank_reset[5] \u_top.u_bank5.reset
connect -nounset -set bank_beat[5] \u_top.u_bank5.beat_valid
connect -nounset -set bank_clear[5] \u_top.u_bank5.clear
connect -nounset -set bank_start[5] \u_top.u_bank5.start
connect -nounset -set bank_hold[5] \u_top.u_bank5.hold_q
connect -nounset -set bank_reset[6] \u_top.u_bank6.reset
connect -nounset -set bank_beat[6] \u_top.u_bank6.beat_valid
connect -nounset -set bank_clear[6] \u_top.u_bank6.clear
connect -nounset -set bank_start[6] \u_top.u_bank6.start
connect -nounset -set bank_hold[6] \u_top.u_bank6.hold_q
connect -nounset -set bank_reset[7] \u_top.u_bank7.reset
connect -nounset -set bank_beat[7] \u_top.u_bank7.beat_valid
connect -nounset -set bank_clear[7] \u_top.u_bank7.clear
connect -nounset -set bank_start[7] \u_top.u_bank7.start
connect -nounset -set bank_hold[7] \u_top.u_bank7.hold_q

# Configuration writes as each bank takes them
connect -nounset -set bank_config_write[0] \u_top.u_bank0.cfg_write
connect -nounset -set bank_config_address[8:0] \u_top.u_bank0.cfg_addr_q
connect -nounset -set bank_config_write[1] \u_top.u_bank1.cfg_write
connect -nounset -set bank_config_address[17:9] \u_top.u_bank1.cfg_addr_q
connect -nounset -set bank_config_write[2] \u_top.u_bank2.cfg_write
connect -nounset -set bank_config_address[26:18] \u_top.u_bank2.cfg_addr_q
connect -nounset -set bank_config_write[3] \u_top.u_bank3.cfg_write
connect -nounset -set bank_config_address[35:27] \u_top.u_bank3.cfg_addr_q
connect -nounset -set bank_config_write[4] \u_top.u_bank4.cfg_write
connect -nounset -set bank_config_address[44:36] \u_top.u_bank4.cfg_addr_q
connect -nounset -set bank_config_write[5] \u_top.u_bank5.cfg_write
connect -nounset -set bank_config_address[53:45] \u_top.u_bank5.cfg_addr_q
connect -nounset -set bank_config_write[6] \u_top.u_bank6.cfg_write
connect -nounset -set bank_config_address[62:54] \u_top.u_bank6.cfg_addr_q
connect -nounset -set bank_config_write[7] \u_top.u_bank7.cfg_write
connect -nounset -set bank_config_address[71:63] \u_top.u_bank7.cfg_addr_q

# Clear slot at each bank
connect -nounset -set bank_clear_slot[1:0] \u_top.u_bank0.cmd_slot_q
connect -nounset -set bank_clear_slot[3:2] \u_top.u_bank1.cmd_slot_q
connect -nounset -set bank_clear_slot[5:4] \u_top.u_bank2.cmd_slot_q
connect -nounset -set bank_clear_slot[7:6] \u_top.u_bank3.cmd_slot_q
connect -nounset -set bank_clear_slot[9:8] \u_top.u_bank4.cmd_slot_q
connect -nounset -set bank_clear_slot[11:10] \u_top.u_bank5.cmd_slot_q
connect -nounset -set bank_clear_slot[13:12] \u_top.u_bank6.cmd_slot_q
connect -nounset -set bank_clear_slot[15:14] \u_top.u_bank7.cmd_slot_q

# Reset synchronizers
connect -nounset -set sync_first \u_top.u_reset_sync.first_stage
connect -nounset -set port_first[0] \u_top.u_west_reset.first_stage
connect -nounset -set port_first[1] \u_top.u_north_reset.first_stage
connect -nounset -set port_first[2] \u_top.u_crossbar_reset.first_stage
connect -nounset -set port_first[3] \u_top.g_channel_reset[0].u_sync.first_stage
connect -nounset -set port_first[4] \u_top.g_channel_reset[1].u_sync.first_stage
connect -nounset -set port_first[5] \u_top.g_channel_reset[2].u_sync.first_stage
connect -nounset -set port_first[6] \u_top.g_channel_reset[3].u_sync.first_stage
connect -nounset -set port_first[7] \u_top.g_channel_reset[4].u_sync.first_stage
connect -nounset -set port_first[8] \u_top.g_channel_reset[5].u_sync.first_stage
connect -nounset -set port_first[9] \u_top.g_channel_reset[6].u_sync.first_stage
connect -nounset -set port_first[10] \u_top.g_channel_reset[7].u_sync.first_stage
connect -nounset -set reset_n_sync \u_top.reset_n_sync
connect -nounset -set reset_release \u_top.reset_release
connect -nounset -set bank_reset_n \u_top.bank_reset_n
connect -nounset -set port_reset_n[0] \u_top.west_reset_n
connect -nounset -set port_reset_n[1] \u_top.north_reset_n
connect -nounset -set port_reset_n[2] \u_top.crossbar_reset_n
connect -nounset -set port_reset_n[10:3] \u_top.channel_reset_n

# Register port and sequencer
connect -nounset -set sequencer_reset_n \u_top.u_sequencer.reset_n
connect -nounset -set sequencer_command_valid \u_top.u_sequencer.command_valid
connect -nounset -set sequencer_command_type \u_top.u_sequencer.command_type
connect -nounset -set sequencer_command_data \u_top.u_sequencer.command_data
connect -nounset -set sequencer_command_done \u_top.u_sequencer.command_done
connect -nounset -set sequencer_command_outcome \u_top.u_sequencer.command_outcome
connect -nounset -set sequencer_slot_status \u_top.u_sequencer.slot_status
connect -nounset -set sequencer_emit_status \u_top.u_sequencer.emit_status
connect -nounset -set port_phase \u_top.u_reg_file.phase
connect -nounset -set command_taken \u_top.u_sequencer.command_q
connect -nounset -set slot_state \u_top.u_sequencer.state_q
connect -nounset -set slot_open \u_top.slot_open
connect -nounset -set opening \u_top.u_sequencer.opening
connect -nounset -set open_timer \u_top.u_sequencer.open_timer
connect -nounset -set open_slot \u_top.u_sequencer.open_slot
connect -nounset -set open_commit \u_top.u_sequencer.open_commit
connect -nounset -set abort_commit \u_top.u_sequencer.abort_commit
connect -nounset -set emit_commit \u_top.u_sequencer.emit_commit
connect -nounset -set llr_finished \u_top.u_sequencer.llr_finished_q
connect -nounset -set llr_seen \u_top.u_sequencer.llr_seen
connect -nounset -set stage_valid \u_top.stage_valid
connect -nounset -set stage_op \u_top.stage_op
connect -nounset -set broadcast_valid \u_top.cmd_valid
connect -nounset -set broadcast_op \u_top.cmd_op
connect -nounset -set config_stage_valid \u_top.cfg_stage_valid
connect -nounset -set config_valid \u_top.cfg_valid

# Channel heads and crossbar
connect -nounset -set head_request \u_top.head_request
connect -nounset -set second_request \u_top.second_request
connect -nounset -set grant \u_top.grant
connect -nounset -set crossbar_valid \u_top.xbar_valid
connect -nounset -set bank_in_valid \u_top.bank_in_valid

# Gathers and output buffer, with the word index of each entry
connect -nounset -set gather_valid[0] \u_top.u_gather_south.valid_q
connect -nounset -set gather_valid[1] \u_top.u_gather_north.valid_q
connect -nounset -set gather_held[0] \u_top.u_gather_south.held
connect -nounset -set gather_held[1] \u_top.u_gather_north.held
connect -nounset -set buffer_words \u_top.u_out_buffer.word_index
connect -nounset -set buffer_head_valid \u_top.u_out_buffer.head_valid
connect -nounset -set buffer_head_index \u_top.u_out_buffer.head_entry[521:512]
connect -nounset -set buffer_queue_index[9:0] \u_top.u_out_buffer.queue0[521:512]
connect -nounset -set buffer_queue_index[19:10] \u_top.u_out_buffer.queue1[521:512]
connect -nounset -set buffer_queue_index[29:20] \u_top.u_out_buffer.queue2[521:512]
connect -nounset -set buffer_queue_count \u_top.u_out_buffer.queue_count
connect -nounset -set buffer_read_pointer \u_top.u_out_buffer.read_pointer
connect -nounset -set buffer_write_pointer \u_top.u_out_buffer.write_pointer
connect -nounset -set buffer_last \u_top.llr_finished
cd ..
