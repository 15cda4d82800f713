# ==============================================================================
# charr_llr.func.sdc - top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional operation, so every clock gate follows its
# enable and every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Channel ingress, south edge
# ------------------------------------------------------------------------------

set channel_in  [get_ports {ch*_valid ch*_data* ch*_tag*}]
set channel_out [get_ports {ch*_ready}]

set_input_delay  {*}$outside -max 470 $channel_in
set_input_delay  {*}$outside -min 0   $channel_in
set_output_delay {*}$outside -max 470 $channel_out
set_output_delay {*}$outside -min 0   $channel_out

# ------------------------------------------------------------------------------
# LLR output, north edge
# ------------------------------------------------------------------------------

set llr_in  [get_ports {llr_ready}]
set llr_out [get_ports {llr_valid llr_data* llr_tag*}]

set_input_delay  {*}$outside -max 376 $llr_in
set_input_delay  {*}$outside -min 0   $llr_in
set_output_delay {*}$outside -max 376 $llr_out
set_output_delay {*}$outside -min 0   $llr_out

# ------------------------------------------------------------------------------
# Register port, west edge
# ------------------------------------------------------------------------------

set register_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$outside -max 518 $register_in
set_input_delay  {*}$outside -min 0   $register_in
set_output_delay {*}$outside -max 518 $register_out
set_output_delay {*}$outside -min 0   $register_out

# ------------------------------------------------------------------------------
# Scan ports, east edge
# ------------------------------------------------------------------------------

# The scan ports carry no data in this mode, since scan_en is held low, and the
# specification budgets them in shift only. They get a nominal tenth of the
# period, so that every scan endpoint stays constrained without an exception.
set scan_part 94

set_input_delay  {*}$outside -max $scan_part [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_part [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0          [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-stage synchronizer. Its path to the
# first stage is bounded by one period instead of a port budget, counted from
# the port. Hold is not checked there, since the synchronizer takes an edge at
# any time.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
