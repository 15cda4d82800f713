# ==============================================================================
# clock_banks.tcl - clock trunk to the bank partitions
# ==============================================================================

# A root buffer at the west clock pin drives a buffer at the middle of the
# channel between the two bank rows. That drives one buffer over each bank
# column, which clocks the upper bank beside it and the lower bank through a
# wire over the upper one, on the layers above the banks' own.

set block [ord::get_db_block]

proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set pin_box    [$clock_port getBBox]

# Bank clock pins by column, west to east
set columns {}
foreach pin $::bank_clock_pins {
    dict lappend columns [[$pin getBBox] xMin] $pin
}
set columns [lsort -integer -stride 2 -index 0 $columns]

# The channel lies between the lower banks' tops and the upper banks' bottoms
set bottoms [lmap pin $::bank_clock_pins { [[$pin getInst] getBBox] yMin }]
set tops    [lmap pin $::bank_clock_pins { [[$pin getInst] getBBox] yMax }]
set upper_bottom [tcl::mathfunc::max {*}$bottoms]
set lower_top    [tcl::mathfunc::min {*}$tops]
set channel_y    [expr {($lower_top + $upper_bottom) / 2}]
set die          [$block getDieArea]
set centre_x     [expr {([$die xMin] + [$die xMax]) / 2}]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The legalizer takes each cell to the nearest free site
set root_net   [trunk_buffer clock_banks_root $::env(CLOCK_TRUNK_CELL) [$clock_port getNet] [$pin_box xMax] [$pin_box yMin]]
set centre_net [trunk_buffer clock_banks $::env(CLOCK_TRUNK_CELL) $root_net $centre_x $channel_y]

# Each bank pin gets a driver of its own just below it, so that the pin sees
# a sharp edge after the lower bank's long wire from the channel, and each
# bank can be delayed alone (clock_balance.tcl)
set row_step [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set column 0
dict for {x pins} $columns {
    set column_net [trunk_buffer clock_bank_column$column $::env(CLOCK_BANK_CELL) $centre_net $x $channel_y]
    foreach pin $pins {
        set bank [[$pin getInst] getName]
        set below [expr {[[[$pin getInst] getBBox] yMin] - $row_step}]
        set bank_net [trunk_buffer clock_bank_$bank $::env(CLOCK_BANK_CELL) $column_net [[$pin getBBox] xMin] $below]
        $pin connect $bank_net
    }
    incr column
}
utl::info FLW 976 "Clock trunk: [dict size $columns] bank columns, [llength $::bank_clock_pins] bank clock pins"

global_connect
detailed_placement
