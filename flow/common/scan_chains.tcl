# ==============================================================================
# scan_chains.tcl - procedures to stitch scan chains by location
# ==============================================================================

# A name from a port's, without brackets
proc scan_name {name suffix} {
    return "[string map {[ _ ] {}} $name]_$suffix"
}

proc scan_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [scan_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [scan_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spare cells are on no chain and take no buffers
proc scan_spare {inst} {
    return [expr {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)* [$inst getName]]}]
}

# Every scan cell of the block
proc scan_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_spare $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Cells in upright stripes, north in even stripes and south in odd ones, so
# that a chain with an even number of stripes starts and ends at the south.
proc scan_serpentine {cells stripes} {
    set xs [lmap cell $cells { lindex [scan_center $cell] 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set width [expr {max(($east - $west) / $stripes, 1e-3)}]
    set keyed {}
    foreach cell $cells {
        lassign [scan_center $cell] x y
        set stripe [expr {min(int(($x - $west) / $width), $stripes - 1)}]
        set along [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $along [$cell getName] $cell]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered { lindex $entry 3 }]
}

# The net behind an input's port buffer. A port without one (unread, or
# under case analysis in the flow's constraints) gets one at its pin, and its
# loads move behind it.
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[string match BUF* [[$first getMaster] getName]]} {
            return [[scan_output_iterm $first] getNet]
        }
    }
    set inner  [odb::dbNet_create $block [scan_name $name buffered]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    scan_place_buffer $bterm $net $inner
    return $inner
}

proc scan_buffer_master {} {
    return [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
}

# A new buffer from one net to another, placed at a port's pin
proc scan_place_buffer {bterm input output {stage ""}} {
    set buffer [odb::dbInst_create [ord::get_db_block] [scan_buffer_master] [scan_name [$bterm getName] buffer$stage]]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_output_net {inst} {
    set output [scan_output_iterm $inst]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    }
    return [$output getNet]
}

# Removes a cell whose outputs drive nothing, and then its drivers in turn.
# Registers, clock gates and blocks stay, even unread.
proc scan_remove_unused {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return
        }
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $drivers {
        scan_remove_unused $driver
    }
}

# The port gets a net of its own, driven from the given net by a new buffer,
# both named with the stage that adds them. Its former driver goes if nothing
# else reads it.
proc scan_drive_port {name net {stage ""}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block [scan_name $name port$stage]]
    $bterm connect $port_net
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$old_net ne $net && ![llength [$old_net getBTerms]] && !$loads} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                scan_remove_unused $old
            }
        }
        if {![llength [$old_net getITerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    scan_place_buffer $bterm $net $port_net $stage
}

# Links the cells from the input net on; returns the last output net
proc scan_link {cells input} {
    set net $input
    foreach cell $cells {
        set pin [$cell findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [scan_output_net $cell]
    }
    return $net
}

# A synchronizer's first stage must not end a chain; it moves one place up
proc scan_guard_end {cells} {
    if {![info exists ::env(SCAN_LAST_EXCLUDE)] || [llength $cells] < 2} {
        return $cells
    }
    set last [lindex $cells end]
    if {[string match $::env(SCAN_LAST_EXCLUDE) [$last getName]]} {
        set cells [lreplace $cells end-1 end $last [lindex $cells end-1]]
    }
    return $cells
}
