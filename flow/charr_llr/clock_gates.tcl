# ==============================================================================
# clock_gates.tcl - clock gates copied next to their registers
# ==============================================================================

# The top's gates each clock registers spread over much of the die (a skid
# entry of a channel over up to 340 um, an output queue over 380 um), so that
# the tree behind a single gate took some 300 ps. The tree builder balances
# the rest of the clock to that, and the 5% derates on the long latency then
# broke hold on nearly every register. Each gate is therefore copied once for
# every square of CLOCK_GATE_REACH that holds its registers, and a square
# with more than CLOCK_GATE_FANOUT registers is halved until each part has
# no more, so that each copy drives its registers without a buffer. The
# copies share the gate's clock, enable and test enable, so the logic is
# unchanged.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CLOCK_GATE_REACH) * $units)}]

# Every gate also takes the low-Vt flavour, whose enable setup at SS is some
# 16 ps shorter, since the enables from the channel ports are the top's
# tightest paths after the tree.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# A square with more registers than one gate drives alone is halved across
# its longer side until each part is small enough
set fanout $::env(CLOCK_GATE_FANOUT)

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {members fanout} {
    if {[llength $members] <= $fanout} {
        return [list $members]
    }
    set xs [lmap iterm $members { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $members { lindex [pin_centre $iterm] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $members { list [lindex [pin_centre $iterm] $axis] $iterm }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $fanout] [halve [lrange $sorted $half end] $fanout]]
}

proc split_groups {squares fanout} {
    set groups {}
    dict for {key members} $squares {
        set part 0
        foreach group [halve $members $fanout] {
            dict set groups [concat $key $part] $group
            incr part
        }
    }
    return $groups
}

set copies 0
set moved  0
foreach gate $gates {
    set name   [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }

    # Registers by square
    set squares {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set key [list [expr {[$box xMin] / $reach}] [expr {[$box yMin] / $reach}]]
        dict lappend squares $key $iterm
    }
    set squares [split_groups $squares $fanout]
    if {[dict size $squares] < 2} {
        continue
    }

    # The largest square keeps the gate, each other gets a copy
    set sizes {}
    dict for {key members} $squares {
        lappend sizes [list [llength $members] $key]
    }
    set index 0
    foreach entry [lrange [lsort -integer -decreasing -index 0 $sizes] 1 end] {
        set key [lindex $entry 1]
        incr index
        set copy [odb::dbInst_create $block $gate_master "${name}_copy$index"]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net

        set sum_x 0
        set sum_y 0
        foreach iterm [dict get $squares $key] {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr moved
        }
        set count [llength [dict get $squares $key]]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}

utl::info FLW 970 "Clock gates: [llength $gates] gates, $copies copies added, $moved registers moved to a copy"

global_connect
detailed_placement

# Each enable now reaches several copies, so its net is buffered again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
