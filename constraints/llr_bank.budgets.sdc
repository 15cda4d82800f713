# ==============================================================================
# llr_bank.budgets.sdc - bank port budgets from the top's routed timing
# ==============================================================================

# Written by scripts/port_budgets.py (make port-budgets) from the routed
# timing of top-route-28 with the views of bank-route-17, with a margin of 15
# ps on the maximum side and 15 ps on the minimum side; edits are lost when it
# is written again. It replaces the single share of the functional
# constraints, so that no port gets a second delay.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Ingress, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 725  [get_ports {in_data*}]
set_input_delay  {*}$outside -min -5   [get_ports {in_data*}]

set_input_delay  {*}$outside -max 525  [get_ports {in_plane*}]
set_input_delay  {*}$outside -min 5    [get_ports {in_plane*}]

set_input_delay  {*}$outside -max 580  [get_ports {in_slot*}]
set_input_delay  {*}$outside -min 20   [get_ports {in_slot*}]

set_input_delay  {*}$outside -max 360  [get_ports {in_valid}]
set_input_delay  {*}$outside -min 5    [get_ports {in_valid}]

set_input_delay  {*}$outside -max 540  [get_ports {in_word*}]
set_input_delay  {*}$outside -min 5    [get_ports {in_word*}]

# ------------------------------------------------------------------------------
# Commands, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 725  [get_ports {cmd_die*}]
set_input_delay  {*}$outside -min 45   [get_ports {cmd_die*}]

set_input_delay  {*}$outside -max 555  [get_ports {cmd_op}]
set_input_delay  {*}$outside -min 35   [get_ports {cmd_op}]

set_input_delay  {*}$outside -max 615  [get_ports {cmd_page*}]
set_input_delay  {*}$outside -min 50   [get_ports {cmd_page*}]

set_input_delay  {*}$outside -max 605  [get_ports {cmd_slot*}]
set_input_delay  {*}$outside -min 40   [get_ports {cmd_slot*}]

set_input_delay  {*}$outside -max 600  [get_ports {cmd_valid}]
set_input_delay  {*}$outside -min 30   [get_ports {cmd_valid}]

# ------------------------------------------------------------------------------
# Configuration, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 675  [get_ports {cfg_addr*}]
set_input_delay  {*}$outside -min 10   [get_ports {cfg_addr*}]

set_input_delay  {*}$outside -max 685  [get_ports {cfg_data*}]
set_input_delay  {*}$outside -min 15   [get_ports {cfg_data*}]

set_input_delay  {*}$outside -max 615  [get_ports {cfg_valid}]
set_input_delay  {*}$outside -min 30   [get_ports {cfg_valid}]

# ------------------------------------------------------------------------------
# Emission hold, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 520  [get_ports {emit_hold}]
set_input_delay  {*}$outside -min 60   [get_ports {emit_hold}]

# ------------------------------------------------------------------------------
# Reset, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 390  [get_ports {rst_n}]
set_input_delay  {*}$outside -min 15   [get_ports {rst_n}]

# ------------------------------------------------------------------------------
# Scan, inputs
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 525  [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 15   [get_ports {scan_in*}]

# ------------------------------------------------------------------------------
# Ingress, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 435  [get_ports {in_ready}]
set_output_delay {*}$outside -min 5    [get_ports {in_ready}]

# ------------------------------------------------------------------------------
# LLR words, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 370  [get_ports {llr_data*}]
set_output_delay {*}$outside -min -120 [get_ports {llr_data*}]

set_output_delay {*}$outside -max 650  [get_ports {llr_valid}]
set_output_delay {*}$outside -min 15   [get_ports {llr_valid}]

# ------------------------------------------------------------------------------
# Histogram, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 265  [get_ports {hist_count*}]
set_output_delay {*}$outside -min -90  [get_ports {hist_count*}]

set_output_delay {*}$outside -max 575  [get_ports {hist_valid}]
set_output_delay {*}$outside -min -10  [get_ports {hist_valid}]

# ------------------------------------------------------------------------------
# Slot status, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 690  [get_ports {slot_full*}]
set_output_delay {*}$outside -min -15  [get_ports {slot_full*}]

# ------------------------------------------------------------------------------
# Scan, outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 445  [get_ports {scan_out*}]
set_output_delay {*}$outside -min -50  [get_ports {scan_out*}]
