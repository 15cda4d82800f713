# ==============================================================================
# scan_reorder.tcl - scan chains reordered by clock leaf after the tree
# ==============================================================================

# Chains stitched by location join neighbours that the tree clocks from
# different leaves, so each shift path sees the skew and derates of two
# branches: 13,637 of the top's and 1,227 of the bank's hold buffers mended
# such paths (top-route-14, bank-route-8). Each chain keeps its cells and its
# ends, and its cells are taken leaf by leaf, so that most shift paths start
# and end on one leaf net. Only scan inputs and the chains' own buffers are
# rewired: a repair buffer on a cell's output may also carry functional
# loads, and such a buffer keeps its input.

source $::env(FLOW_COMMON)/scan_chains.tcl

set block [ord::get_db_block]

proc scan_is_cell {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![scan_spare $inst]}]
}

# The kit's buffers, repair's HB cells among them
proc scan_is_buffer {inst} {
    return [expr {[regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]] && ![scan_spare $inst]}]
}

# Scan inputs that a net reaches, directly or through buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_is_cell $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[scan_is_buffer $inst]} {
            set output [[scan_output_iterm $inst] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output]
            }
        }
    }
    return $loads
}

# The cell that drives a scan input, through buffers
proc scan_driver {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[scan_is_buffer $inst]} {
                return [scan_driver [$inst findITerm A]]
            }
            return $inst
        }
    }
    return ""
}

# The scan output port that a net reaches through buffers
proc scan_end_port {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
            set output [[scan_output_iterm [$iterm getInst]] getNet]
            if {$output ne "NULL"} {
                set bterm [scan_end_port $output]
                if {$bterm ne ""} {
                    return $bterm
                }
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set heads {}
foreach inst [$block getInsts] {
    if {![scan_is_cell $inst]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 984 "Scan cell [$inst getName] is in no chain"
    }
    set driver [scan_driver [$inst findITerm SI]]
    if {$driver eq "" || ![scan_is_cell $driver]} {
        lappend heads $inst
    }
}

set chains {}
foreach head [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heads] {
    set members [list $head]
    set cell $head
    while {1} {
        set next [scan_loads [scan_output_net $cell]]
        if {[llength $next] != 1} {
            break
        }
        set cell [[lindex $next 0] getInst]
        lappend members $cell
    }
    lappend chains $members
}

# ------------------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------------------

set links 0
set same_leaf 0
foreach members $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set start [[$first findITerm SI] getNet]
    set port  [scan_end_port [scan_output_net $last]]
    if {$port eq ""} {
        utl::error FLW 985 "Scan chain from [$first getName] reaches no scan output"
    }

    # Leaves in upright stripes, cells of a leaf in the same order
    set leaves {}
    foreach cell $members {
        dict lappend leaves [[$cell findITerm CLK] getNet] $cell
    }
    set order {}
    set keyed {}
    dict for {leaf cells} $leaves {
        set xs [lmap cell $cells { lindex [scan_center $cell] 0 }]
        set ys [lmap cell $cells { lindex [scan_center $cell] 1 }]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [$leaf getName] $cells]
    }
    set stripes $::env(SCAN_STRIPES)
    set xs [lmap entry $keyed { lindex $entry 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max(([tcl::mathfunc::max {*}$xs] - $west) / $stripes, 1e-3)}]
    set ranked {}
    foreach entry $keyed {
        lassign $entry x y name cells
        set stripe [expr {min(int(($x - $west) / $width), $stripes - 1)}]
        lappend ranked [list $stripe [expr {$stripe % 2 ? -$y : $y}] $name $cells]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]] {
        lappend order {*}[scan_serpentine [lindex $entry 3] 1]
    }
    set order [scan_guard_end $order]

    # The old links go, with any buffers on them
    foreach cell [lrange $members 1 end] {
        set pin [$cell findITerm SI]
        set buffer ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]]} {
                set buffer [$iterm getInst]
            }
        }
        $pin disconnect
        if {$buffer ne ""} {
            scan_remove_unused $buffer
        }
    }
    [$first findITerm SI] disconnect

    # The port gets a buffer of its own from the new last cell, and the
    # buffers that led to it alone from the old one go. Those that also
    # drive functional loads stay where they are.
    scan_drive_port [$port getName] [scan_link $order $start] _leaf
    incr links [expr {[llength $order] - 1}]
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index] findITerm CLK] getNet] eq [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr same_leaf
        }
    }
}
utl::info FLW 986 "Scan reorder: [llength $chains] chains, $same_leaf of $links shift paths within one clock leaf"
