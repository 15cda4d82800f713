# ==============================================================================
# port_delays.tcl - delay cells as the input ports' buffers
# ==============================================================================

# An input counts from the mean clock arrival and shares no clock path with
# its register, so the 5% derates on the whole tree add some 35 ps of hold at
# FF to every port register. Each channel and register input keeps the
# buffer of its own that sign-off wants at a port, and as a delay cell that
# buffer pays most of this, where a plain one left one or two delay cells an
# input to the repair.

set block  [ord::get_db_block]
unset_dont_use [get_lib_cells $::env(PORT_DELAY_CELL)]
set swapped 0
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set listed 0
    foreach pattern $::env(PORT_DELAY_INPUTS) {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {!$listed} {
        continue
    }
    # A reserved input that nothing reads has no buffer
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} {
        continue
    }
    # Placement's repair takes some ports' buffers away; these get a new one
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        replace_cell [get_cells [$buffer getName]] $::env(PORT_DELAY_CELL)
    } else {
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $::env(PORT_DELAY_CELL) \
            -load_pins [lmap iterm $loads { get_pins [$iterm getName] }] \
            -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                            [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name port_delay -net_name port_delay
        incr added
    }
    incr swapped
}
if {!$swapped} {
    utl::error FLW 967 "Port delays: PORT_DELAY_INPUTS names no input"
}
utl::info FLW 965 "Port delays: $swapped input buffers are $::env(PORT_DELAY_CELL), $added of them new"
detailed_placement
estimate_parasitics -placement
