# ==============================================================================
# power_report.tcl - standard-cell power of one level from RTL activity
# ==============================================================================

read_db $::env(POWER_DB)
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity
set clock [get_property [lindex [all_clocks] 0] name]
set_power_activity -input_ports [get_ports clk] -activity 2 -duty 0.5 -clock $clock
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set report $::env(POWER_OUT)
report_power -digits 6 > $report.rpt
report_power -digits 6 -format json > $report.groups.json

# Largest standard cells
set cells {}
set file [open $report.cells w]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
        lappend cells $cell
        puts $file "[get_full_name $cell] $master"
    }
}
close $file
report_power -instances $cells -highest_power_instances 10 -digits 9 -format json > $report.instances.json

# ------------------------------------------------------------------------------
# Ungated clock tree
# ------------------------------------------------------------------------------

# The power of the port's own net is not reported, and a level placed without
# a tree has nothing else on its clock. The summary then prices that tree by
# the buffers of a level that has one, per fF of the sinks that they drive.
proc is_buffer {cell} {
    return [string match BUF* [get_property $cell ref_name]]
}

proc sink_capacitance {net} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
            continue
        }
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        set total [expr {$total + [get_property [lindex [get_lib_pins */$master/$port] 0] capacitance]}]
        incr count
    }
    return [list $count $total]
}

# The buffers that the clock port reaches through buffers alone
set buffers {}
set sink_nets [list [get_nets clk]]
set frontier [get_nets clk]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
            set cell [get_cells -of_objects $pin]
            if {[is_buffer $cell]} {
                lappend buffers $cell
                set output [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]
                lappend sink_nets $output
                lappend next $output
            }
        }
    }
    set frontier $next
}
set sinks 0
set capacitance 0.0
foreach net $sink_nets {
    lassign [sink_capacitance $net] count total
    incr sinks $count
    set capacitance [expr {$capacitance + $total}]
}
set file [open $report.tree w]
puts $file "buffers [llength $buffers] sinks $sinks capacitance $capacitance"
close $file
if {[llength $buffers] > 0} {
    report_power -instances $buffers -digits 9 -format json > $report.tree.json
}
