# ==============================================================================
# pins.tcl - top-level ports by edge
# ==============================================================================

source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_LEVEL)/floorplan_figures.tcl

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $units}]
set core_east  [expr {double([$core xMax]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]
set die        [$block getDieArea]
set middle     [expr {double([$die yMax]) / $units / 2}]

set array_west [expr {$core_west + [floorplan_figure strip_west]}]
set bank_x     [expr {($core_east - $array_west - 3 * [floorplan_figure gap_x]) / 4}]
set gap_x      [floorplan_figure gap_x]

# ------------------------------------------------------------------------------
# South edge: channels 0 to 7 from the west, toward the flash PHYs
# ------------------------------------------------------------------------------

set share [expr {($core_east - $core_west) / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names [concat "ch${channel}_valid" [bus_bits ch${channel}_tag 16] \
                   [bus_bits ch${channel}_data 64] "ch${channel}_ready"]
    set from [expr {$core_west + $channel * $share}]
    place_edge_pins $names south [expr {$from + 0.5}] [expr {$from + $share - 0.5}]
}

# ------------------------------------------------------------------------------
# North edge: LLR lanes above the columns that drive them, control to the west
# ------------------------------------------------------------------------------

place_edge_pins [concat {llr_valid llr_ready} [bus_bits llr_tag 16]] north \
    [expr {$core_west + 0.5}] [expr {$array_west - 0.5}]
for {set column 0} {$column < 4} {incr column} {
    set names {}
    for {set bit [expr {128 * $column}]} {$bit < 128 * ($column + 1)} {incr bit} {
        lappend names "llr_data\[$bit\]"
    }
    set from [expr {$array_west + $column * ($bank_x + $gap_x)}]
    place_edge_pins $names north $from [expr {$from + $bank_x}]
}

# ------------------------------------------------------------------------------
# West edge: clock in the middle, reset beside it, register port above
# ------------------------------------------------------------------------------

place_edge_pins {clk} west [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_edge_pins {rst_n} west [expr {$middle - 2.0}] [expr {$middle - 1.0}]
set register [concat {reg_req reg_write} [bus_bits reg_addr 16] [bus_bits reg_wdata 32] \
                  {reg_ack} [bus_bits reg_rdata 32]]
place_edge_pins $register west [expr {$middle + 1.0}] [expr {$core_north - 1.0}]

# ------------------------------------------------------------------------------
# East edge: scan ports, chain by chain from the south
# ------------------------------------------------------------------------------

set scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins {scan_en} east [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_edge_pins $scan east [expr {$core_south + 1.0}] [expr {$core_north - 1.0}]
