# ==============================================================================
# check_floorplan.tcl - layout against the floorplan and scan targets
# ==============================================================================

# Reads one DEF of a level with the flow's settings from the environment,
# prints a line for each check and exits 1 if any fails. CHECK_STAGE is
# floorplan (utilization) or placed (everything else).

set level $::env(CHECK_LEVEL)

# Targets of the specification; the top layer is the locked limit's
if {$level eq "llr_bank"} {
    set target_utilization 0.54
    set target_chains      2
} else {
    set target_utilization ""
    set target_chains      16
}
set limits [open signoff/$level.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> target_layer
close $limits
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {ok name detail} {
    global failures
    puts [format "%-4s  %-18s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
                  || [string match TAPCELL* [$master getName]]}]
}

proc is_spare {inst} {
    return [string match $::env(SPARE_PREFIX)* [$inst getName]]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

if {$::env(CHECK_STAGE) eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_physical $master] && ![is_spare $inst]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    verdict [expr {$::env(CHECK_FLOW_UTILIZATION) == $target_utilization}] utilization_setting \
        "the flow sizes the core for $::env(CHECK_FLOW_UTILIZATION), the target is $target_utilization"
    verdict [expr {abs($utilization - $target_utilization) <= 0.01}] utilization \
        [format "%.4f of the core, target %.2f +- 0.01" $utilization $target_utilization]
    exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer  $target_layer
set top_level  [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$::env(CHECK_FLOW_TOP_LAYER) eq $top_layer}] routing_setting \
    "the flow routes up to $::env(CHECK_FLOW_TOP_LAYER), the target is $top_layer"

set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
set above [lsort -unique $above]
verdict [expr {![llength $above]}] routing_layers \
    "[llength $above] pins or supply nets above $top_layer [lrange $above 0 4]"

# ------------------------------------------------------------------------------
# Pin sides and order
# ------------------------------------------------------------------------------

# Ports by edge, first pattern that fits
if {$level eq "llr_bank"} {
    set sides {
        north {llr_* hist_* emit_hold}
        south {in_* cmd_* cfg_* slot_full* clk rst_n scan_*}
    }
    set clock_edge south
} else {
    set sides {
        south {ch*}
        north {llr_*}
        west  {reg_* clk rst_n}
        east  {scan_*}
    }
    set clock_edge west
}

proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {![llength [$bterm getBPins]] || [pin_edge $bterm] ne $wanted} {
        lappend misplaced $name
    }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Clock in the middle of its edge
set clock [pin_center [$block findBTerm clk]]
if {$clock_edge eq "south"} {
    set offset [expr {[lindex $clock 0] - [um [$die xCenter]]}]
} else {
    set offset [expr {[lindex $clock 1] - [um [$die yCenter]]}]
}
verdict [expr {abs($offset) <= 2.0}] clock_pin [format "%.2f um from the middle of the %s edge" $offset $clock_edge]

# LLR data in lane order from the west
set previous -1e9
set unordered 0
for {set bit 0} {[$block findBTerm "llr_data\[$bit\]"] ne "NULL"} {incr bit} {
    set x [lindex [pin_center [$block findBTerm "llr_data\[$bit\]"]] 0]
    if {$x <= $previous} {
        incr unordered
    }
    set previous $x
}
verdict [expr {$bit > 0 && !$unordered}] lane_order "$bit llr_data pins, $unordered out of order"

# Channels in order from the west
if {$level ne "llr_bank"} {
    set unordered 0
    for {set channel 0} {$channel < 7} {incr channel} {
        set east_of_this -1e9
        set west_of_next 1e9
        foreach bterm [$block getBTerms] {
            set x [lindex [pin_center $bterm] 0]
            if {[string match "ch${channel}_*" [$bterm getName]]} {
                set east_of_this [expr {max($east_of_this, $x)}]
            } elseif {[string match "ch[expr {$channel + 1}]_*" [$bterm getName]]} {
                set west_of_next [expr {min($west_of_next, $x)}]
            }
        }
        if {$east_of_this >= $west_of_next} {
            incr unordered
        }
    }
    verdict [expr {!$unordered}] channel_order "$unordered channels overlap the next"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    return [expr {$count && $sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

if {$level eq "llr_bank"} {
    set wrong {}
    set loose {}
    foreach inst [macros] {
        set box [$inst getBBox]
        set west_half [expr {[$box xMin] + [$box xMax] < 2 * [$die xCenter]}]
        if {[pin_side $inst] ne [expr {$west_half ? "east" : "west"}]} {
            lappend wrong [$inst getName]
        }
        set gap [expr {$west_half ? [um [expr {[$box xMin] - [$core xMin]}]] : [um [expr {[$core xMax] - [$box xMax]}]]}]
        if {abs($gap) > 0.1} {
            lappend loose [$inst getName]
        }
    }
    verdict [expr {[llength [macros]] == 6 && ![llength $wrong]}] macro_orientation \
        "[llength [macros]] memories, [llength $wrong] with pins away from the datapath [lrange $wrong 0 2]"
    verdict [expr {![llength $loose]}] macro_flush "[llength $loose] memories off the core edge [lrange $loose 0 2]"
} else {
    set banks {}
    set turned {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne "llr_bank"} {
            continue
        }
        regexp {([0-9]+)$} [$inst getName] -> index
        dict set banks $index $inst
        if {[$inst getOrient] ne "R0"} {
            lappend turned [$inst getName]
        }
    }
    verdict [expr {[dict size $banks] == 8 && ![llength $turned]}] macro_orientation \
        "[dict size $banks] banks, [llength $turned] not in R0 [lrange $turned 0 2]"

    # Bank 2c south and 2c+1 north in column c, columns from the west
    set misplaced 0
    set widest 0.0
    for {set column 0} {$column < 4} {incr column} {
        set south [[dict get $banks [expr {2 * $column}]] getBBox]
        set north [[dict get $banks [expr {2 * $column + 1}]] getBBox]
        if {[$south xMin] != [$north xMin] || [$south yMax] > [$north yMin]} {
            incr misplaced
        }
        set widest [expr {max($widest, [um [expr {[$north yMin] - [$south yMax]}]])}]
        if {$column < 3} {
            set next [[dict get $banks [expr {2 * $column + 2}]] getBBox]
            if {[$next xMin] < [$south xMax]} {
                incr misplaced
            }
            set widest [expr {max($widest, [um [expr {[$next xMin] - [$south xMax]}]])}]
        }
    }
    verdict [expr {!$misplaced}] bank_array "$misplaced banks out of their row or column"
    verdict [expr {$widest <= 12.0}] channel_width [format "widest gap between banks %.2f um, limit 12" $widest]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_x [expr {round($::env(CHECK_HALO_X) * $units)}]
set halo_y [expr {round($::env(CHECK_HALO_Y) * $units)}]
set intruders 0
foreach macro [macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
}
verdict [expr {!$intruders}] keep_out "$intruders cells inside the keep-out of a macro"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Passes through buffers and inverters; returns the scan inputs, partition
# scan ports and output ports that a net reaches
proc scan_links {net {depth 0}} {
    set links {}
    if {$depth > 40} {
        return $links
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend links [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend links [list cell $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend links [list block [$inst findITerm "scan_out\[$index\]"]]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend links {*}[scan_links [$other getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $links
}

set chains   $target_chains
verdict [expr {$::env(CHECK_FLOW_CHAINS) == $chains}] scan_setting \
    "the flow stitches $::env(CHECK_FLOW_CHAINS) chains, the target is $chains"
set stitched 0
set broken   {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set links [scan_links $net]
        set cells [lsearch -all -inline -index 0 $links cell]
        set parts [lsearch -all -inline -index 0 $links block]
        if {[llength $cells] + [llength $parts] == 1} {
            if {[llength $cells]} {
                set inst [lindex $cells 0 1]
                if {[info exists seen($inst)]} {
                    break
                }
                set seen($inst) 1
                incr length
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[lindex $parts 0 1] getNet]
            }
        } elseif {[lsearch -exact $links [list port "scan_out\[$chain\]"]] >= 0 && ![llength $cells]} {
            set ended 1
        } else {
            break
        }
    }
    if {!$ended || !$length} {
        lappend broken $chain
    }
    incr stitched $length
}

set scan_cells 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        continue
    }
    if {[string match SDFH* $name]} {
        incr scan_cells
    } elseif {[string match DFF* $name]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {![llength $broken]}] scan_chains "$chains chains from scan_in to scan_out, broken: [expr {[llength $broken] ? $broken : "none"}]"
verdict [expr {$stitched == $scan_cells && $scan_cells > 0}] scan_coverage "$stitched of $scan_cells scan cells on a chain"
verdict [expr {![llength $plain_flops]}] scan_cells "[llength $plain_flops] flip-flops without scan [lrange $plain_flops 0 2]"

exit [expr {$failures > 0}]
