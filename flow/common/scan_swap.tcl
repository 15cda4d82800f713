# ==============================================================================
# scan_swap.tcl - flip-flops replaced by their scan twins
# ==============================================================================

# ASAP7's scan cells have neither Q nor an asynchronous reset, so every
# register must be a DFFHQN. Any other sequential cell stops the flow.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives nothing, so the scan cells can't be enabled"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            utl::error FLW 902 "$name is a [$master getName], which has no scan twin"
        }
        continue
    }

    # Swap by hand: the twin has two pins more, which dbInst swapMaster refuses
    $inst rename "${name}.unscanned"
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

utl::info FLW 903 "Scan swap: $swapped flip-flops replaced by scan cells"
