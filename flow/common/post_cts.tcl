# ==============================================================================
# post_cts.tcl - port budgets against the built tree, then timing repair
# ==============================================================================

# The flow reads the constraints before the tree, when port delays count from
# the ideal clock. Read again with the tree built, they count from the mean
# clock arrival at the registers, as sign-off counts them. The flow's own
# repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING) and runs here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
