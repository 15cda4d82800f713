# ==============================================================================
# post_cts.tcl - top timing repair against the built tree
# ==============================================================================

# As at the bank, the constraints are read again with the tree built, so that
# port delays count from the mean clock arrival. The repair here mends setup
# alone, since HOLD_SLACK_MARGIN leaves hold to the routed ECO.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source $::env(FLOW_LEVEL)/clock_banks.tcl
estimate_parasitics -placement
source $::env(FLOW_LEVEL)/clock_balance.tcl
source $::env(FLOW_COMMON)/scan_reorder.tcl
estimate_parasitics -placement

# The strips' regions keep every cell outside a strip that is not one of its
# units, hold buffers included, which then found no room beside the south
# registers. Placement is settled, so the regions go before the repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
source $::env(FLOW_LEVEL)/port_delays.tcl

# The kit's delay cells take a hold path further for their area than
# buffers do, and the platform's list bars them with its other small cells
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement

# The functional constraints hold scan_en low, so the repairs leave the scan
# enable's nets alone, and the clock gate copies had stretched some of them
# over most of the die (slews of about 1 ns at gate SE pins in top-route-10).
# The nets are repaired with the case analysis lifted for the repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
