# ==============================================================================
# pins.tcl - bank partition ports by edge
# ==============================================================================

source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $units}]
set middle [expr {$width / 2}]

# ------------------------------------------------------------------------------
# South edge: ingress west of the clock, control and configuration east of it
# ------------------------------------------------------------------------------

place_edge_pins {clk} south [expr {$middle - 0.2}] [expr {$middle + 0.2}]

set ingress [concat {in_valid} [bus_bits in_slot 2] [bus_bits in_plane 3] \
                 [bus_bits in_word 7] [bus_bits in_data 64] {in_ready}]
place_edge_pins {scan_in[0] scan_out[0]} south 1.0 4.0
place_edge_pins $ingress south 4.0 [expr {$middle - 1.0}]

set control [concat {rst_n scan_en cmd_valid cmd_op} [bus_bits cmd_slot 2] \
                 [bus_bits cmd_page 2] [bus_bits cmd_die 6] {cfg_valid} \
                 [bus_bits cfg_addr 9] [bus_bits cfg_data 32] [bus_bits slot_full 3]]
place_edge_pins $control south [expr {$middle + 1.0}] [expr {$width - 4.0}]
place_edge_pins {scan_in[1] scan_out[1]} south [expr {$width - 4.0}] [expr {$width - 1.0}]

# ------------------------------------------------------------------------------
# North edge: LLR lanes in order from the west, then histogram and hold
# ------------------------------------------------------------------------------

set lanes_end [expr {0.78 * $width}]
place_edge_pins [concat {llr_valid} [bus_bits llr_data 64]] north 1.0 $lanes_end
place_edge_pins [concat {emit_hold hist_valid} [bus_bits hist_count 13]] north \
    [expr {$lanes_end + 1.0}] [expr {$width - 1.0}]
