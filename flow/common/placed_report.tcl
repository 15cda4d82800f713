# ==============================================================================
# placed_report.tcl - timing and checks of a placed level
# ==============================================================================

read_db $::env(REPORT_DB)
foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
set failures {}

# ------------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*$}]
close $file

# Spare flip-flops have their clock pins tied, so they alone may be unclocked
set spare_clock "^\\s+$::env(SPARE_PREFIX)\\S*/CLK\$"
set spare_pins [llength [lsearch -all -regexp $lines $spare_clock]]
set lines [lsearch -all -inline -not -regexp $lines $spare_clock]
set lines [lsearch -all -inline -not -exact $lines "Warning: There are $spare_pins unclocked register/latch pins."]
set findings [llength $lines]
if {$findings > 0} {
    lappend failures "check_setup reports $findings lines (see check_setup.rpt)"
}

# ------------------------------------------------------------------------------
# Placement and supply
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Summary and DEF
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" $setup_wns]
puts $summary [format "setup_tns_ps  %.1f" $setup_tns]
puts $summary [format "hold_wns_ps   %.1f" $hold_wns]
puts $summary [format "cells         %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
foreach failure $failures {
    puts $summary "FAIL $failure"
}
close $summary

if {[llength $failures]} {
    write_def $::env(REPORT_DEF).failed
    exit 1
}
write_def $::env(REPORT_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(REPORT_NETLIST)
