# ==============================================================================
# synth.tcl - gatesyn synthesis of one level
# ==============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set sdc      $::env(SYNTH_SDC)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' views come last.
foreach library $::env(SYNTH_CELL_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Kept modules name their cells after their instance, which the top's
# floorplan uses to size its strips.
if {[llength $::env(SYNTH_KEEP)]} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

# Registers stay as written, with their names and polarity, so that the
# equivalence check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $reports
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results                 > $reports/results.txt
report_estimate -path_count 4  > $reports/estimate.txt
report_cell_usage -flat        > $reports/cells.txt
report_checks -path_count 20   > $reports/paths.txt

write_netlist -flat -paths $netlist
