# ==============================================================================
# charr_llr.shift.sdc - top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 10000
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

# Shift opens every clock gate, holds the SRAM chip enables low and selects
# the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Scan ports, east edge
# ------------------------------------------------------------------------------

set shift_part 4000

set_input_delay  {*}$outside -max $shift_part [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in*}]
set_output_delay {*}$outside -max $shift_part [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The functional ports carry nothing in shift. They take the scan ports'
# figure, so that no path is left untimed.
set functional_in  [get_ports {ch*_valid ch*_data* ch*_tag* llr_ready reg_req reg_write reg_addr* reg_wdata*}]
set functional_out [get_ports {ch*_ready llr_valid llr_data* llr_tag* reg_ack reg_rdata*}]

set_input_delay  {*}$outside -max $shift_part $functional_in
set_input_delay  {*}$outside -min 0           $functional_in
set_output_delay {*}$outside -max $shift_part $functional_out
set_output_delay {*}$outside -min 0           $functional_out

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-stage synchronizer, as in the
# functional mode. Its path to the first stage is bounded by the functional
# period, and no hold check applies.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
