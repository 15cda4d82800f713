# ==============================================================================
# views.tcl - abstract and timing view of a partition at one corner
# ==============================================================================

# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the top.

read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# A routed partition is timed on its own tree and extracted wires
set routed [info exists ::env(VIEW_RULES)]
if {$routed} {
    set ::clock_tree_built 1
}

# The view is written without the port drivers, which would add their delay
# to every arc; set_driving_cell is passed over while the constraints are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

source $::env(VIEW_RC)
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $::env(VIEW_SPEF)
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name "${name}_$::env(VIEW_CORNER)" -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $::env(VIEW_NETLIST)
}
