# ==============================================================================
# gate_copies.tcl - clock gate copies by square and fanout
# ==============================================================================

# A gate's registers are taken by square of the given reach, and a square
# with more than the given fanout is halved across its longer side until
# each part has no more. The largest part keeps the gate and each other part
# gets a copy at its centre, which shares the gate's clock, enable and test
# enable, so the logic is unchanged.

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

# Copies of one gate; returns the number of copies and of registers moved
proc gate_copies {gate master reach fanout} {
    set block [ord::get_db_block]
    set name   [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return {0 0}
    }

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
        return {0 0}
    }

    set sizes {}
    dict for {key members} $squares {
        lappend sizes [list [llength $members] $key]
    }
    set copies 0
    set moved  0
    foreach entry [lrange [lsort -integer -decreasing -index 0 $sizes] 1 end] {
        set key [lindex $entry 1]
        incr copies
        set copy [odb::dbInst_create $block $master "${name}_copy$copies"]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$copies"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net

        set sum_x 0
        set sum_y 0
        foreach iterm [dict get $squares $key] {
            $iterm disconnect
            $iterm connect $net
            lassign [pin_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
            incr moved
        }
        set count [llength [dict get $squares $key]]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
    }
    return [list $copies $moved]
}
