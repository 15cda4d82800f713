# ==============================================================================
# scan_lockup.tcl - lock-up latch at the end of each scan chain
# ==============================================================================

# A chain's output is captured by a scan cell of the next level, whose leaf
# clock lies far from this one's. A latch that is open while the clock is
# low holds the output for half a shift period after each rising edge, so
# the crossing needs no hold delay in either level. The chain keeps its
# length, since the latch adds no stage. The latch takes the clock of
# SCAN_LOCKUP_CLOCK, which comes no later than the last cell's: it then
# closes before that cell's next output arrives, and in functional timing
# its output leaves that much earlier (1.4 ps short of the scan output's
# budget at SS on the last cell's leaf in bank-route-26). It stands beside
# the port's buffer.

source $::env(FLOW_COMMON)/scan_chains.tcl

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$master eq "NULL"} {
    utl::error FLW 940 "Scan lock-up: no cell $::env(SCAN_LOCKUP_CELL)"
}

set clock [$block findNet $::env(SCAN_LOCKUP_CLOCK)]
if {$clock eq "NULL"} {
    utl::error FLW 944 "Scan lock-up: no clock net $::env(SCAN_LOCKUP_CLOCK)"
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port   [$block findBTerm "scan_out\[$chain\]"]
    set buffer [[[$port getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 941 "Scan lock-up: scan_out\[$chain\] is driven by [$buffer getName], not its port buffer"
    }

    # The last cell of the chain, through buffers
    set input [[$buffer findITerm A] getNet]
    set last  [[$input getFirstOutput] getInst]
    while {[string match BUF* [[$last getMaster] getName]] || [string match HB* [[$last getMaster] getName]]} {
        set last [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match SDFH* [[$last getMaster] getName]]} {
        utl::error FLW 942 "Scan lock-up: scan_out\[$chain\] is reached from [$last getName], not a scan cell"
    }

    set latch  [odb::dbInst_create $block $master "scan_lockup_$chain"]
    set output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm D] connect $input
    [$latch findITerm Q] connect $output
    [$latch findITerm CLK] connect $clock
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    $latch setLocation {*}[$buffer getLocation]
    $latch setPlacementStatus PLACED
    utl::info FLW 943 "Scan lock-up: chain $chain from [$last getName] through [$latch getName]"
}
global_connect
