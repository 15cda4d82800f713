# ==============================================================================
# llr_bank.budgets.sdc - bank port budgets from the top's routed timing
# ==============================================================================

# Written by scripts/port_budgets.py (make port-budgets) from the routed
# timing of top-route-51 and top-route-52, the stricter of each pair, with a
# margin of 15 ps on the maximum side and 15 ps on the minimum side; edits are
# lost when it is written again. It replaces the single share of the
# functional constraints, so that no port gets a second delay.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Ingress, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 680  [get_ports {in_data*}]
set_input_delay  {*}$outside -min -15  [get_ports {in_data*}]

set_input_delay  {*}$outside -max 540  [get_ports {in_plane*}]
set_input_delay  {*}$outside -min -5   [get_ports {in_plane*}]

set_input_delay  {*}$outside -max 545  [get_ports {in_slot*}]
set_input_delay  {*}$outside -min -5   [get_ports {in_slot*}]

set_input_delay  {*}$outside -max 415  [get_ports {in_valid}]
set_input_delay  {*}$outside -min -5   [get_ports {in_valid}]

set_input_delay  {*}$outside -max 550  [get_ports {in_word*}]
set_input_delay  {*}$outside -min 0    [get_ports {in_word*}]

# ------------------------------------------------------------------------------
# Commands, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 730  [get_ports {cmd_die*}]
set_input_delay  {*}$outside -min 25   [get_ports {cmd_die*}]

set_input_delay  {*}$outside -max 720  [get_ports {cmd_op}]
set_input_delay  {*}$outside -min 25   [get_ports {cmd_op}]

set_input_delay  {*}$outside -max 690  [get_ports {cmd_page*}]
set_input_delay  {*}$outside -min 35   [get_ports {cmd_page*}]

set_input_delay  {*}$outside -max 690  [get_ports {cmd_slot*}]
set_input_delay  {*}$outside -min 25   [get_ports {cmd_slot*}]

set_input_delay  {*}$outside -max 590  [get_ports {cmd_valid}]
set_input_delay  {*}$outside -min 10   [get_ports {cmd_valid}]

# ------------------------------------------------------------------------------
# Configuration, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 710  [get_ports {cfg_addr*}]
set_input_delay  {*}$outside -min 5    [get_ports {cfg_addr*}]

set_input_delay  {*}$outside -max 740  [get_ports {cfg_data*}]
set_input_delay  {*}$outside -min 20   [get_ports {cfg_data*}]

set_input_delay  {*}$outside -max 645  [get_ports {cfg_valid}]
set_input_delay  {*}$outside -min 20   [get_ports {cfg_valid}]

# ------------------------------------------------------------------------------
# Emission hold, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 550  [get_ports {emit_hold}]
set_input_delay  {*}$outside -min 15   [get_ports {emit_hold}]

# ------------------------------------------------------------------------------
# Reset, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 450  [get_ports {rst_n}]
set_input_delay  {*}$outside -min -10  [get_ports {rst_n}]

# ------------------------------------------------------------------------------
# Scan, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 555  [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in*}]

# ------------------------------------------------------------------------------
# Ingress, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 475  [get_ports {in_ready}]
set_output_delay {*}$outside -min -75  [get_ports {in_ready}]

# ------------------------------------------------------------------------------
# LLR words, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 395  [get_ports {llr_data*}]
set_output_delay {*}$outside -min -110 [get_ports {llr_data*}]

set_output_delay {*}$outside -max 705  [get_ports {llr_valid}]
set_output_delay {*}$outside -min -25  [get_ports {llr_valid}]

# ------------------------------------------------------------------------------
# Histogram, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 340  [get_ports {hist_count*}]
set_output_delay {*}$outside -min -95  [get_ports {hist_count*}]

set_output_delay {*}$outside -max 610  [get_ports {hist_valid}]
set_output_delay {*}$outside -min 5    [get_ports {hist_valid}]

# ------------------------------------------------------------------------------
# Slot status, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 745  [get_ports {slot_full*}]
set_output_delay {*}$outside -min -5   [get_ports {slot_full*}]

# ------------------------------------------------------------------------------
# Scan, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 290  [get_ports {scan_out*}]
set_output_delay {*}$outside -min -45  [get_ports {scan_out*}]
