# ==============================================================================
# llr_bank.shift.sdc - bank partition, scan shift mode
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

# The SRAM models come with a typical view only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The scan ports take 4 ns of the 10 ns shift period outside the bank. The
# functional ports carry nothing in shift and are given the same figure, so
# that no path is left untimed. The top's data reaches each bus no earlier
# than in functional operation, so the minimum of the functional budgets
# stands.
source [file join [file dirname [info script]] llr_bank.budgets.sdc]

set shift_part 4000
set inputs  [get_ports {in_valid in_data* in_slot* in_plane* in_word* cmd_* cfg_* emit_hold rst_n}]
set outputs [all_outputs]
set_input_delay  {*}$outside -max $shift_part $inputs
set_output_delay {*}$outside -max $shift_part $outputs

# The first bank of each chain takes its scan input straight from the top's
# scan port, which already gives the chip 4 ns of the period, and the top's
# wire to the bank takes up to 430 ps more. That bank keeps the last 5 ns.
set scan_in_part 5000
set_input_delay  {*}$outside -max $scan_in_part [get_ports {scan_in*}]
