# ==============================================================================
# spares.tcl - spare cell groups in the rows after global placement
# ==============================================================================

# Each group holds one cell of every kind of SPARE_CELLS and one tie cell,
# in two rows. Group centres first cover the free row area on a square grid
# whose cell is small enough that every point lies within SPARE_DISTANCE,
# less the group's extent, of a centre. Holes left by macros and cut rows
# then get a group at their farthest point, and more groups go to the
# farthest points until the spares make SPARE_SHARE of the cells expected at
# the end of the flow. The groups go in after global placement and before
# legalization, and stay FIRM, so the legalizer moves the level's own cells
# aside. Inserted before global placement, they changed the bank's placement
# enough that its tree took 47 leaf buffers in place of 24 and 0.094 mW more
# clock power (bank-route-32).

# The flow sources hooks inside a procedure; the procedures here read these
global units segments keep_outs taken site_width row_height widths

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        utl::error FLW 1006 "Spares: [$inst getName] is already in the design"
    }
}

proc spare_um {value} {
    return [expr {double($value) / $::units}]
}

proc spare_dbu {value} {
    return [expr {round($value * $::units)}]
}

# ------------------------------------------------------------------------------
# Cells of a group
# ------------------------------------------------------------------------------

set kinds {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1001 "Spares: no cell $name in the libraries"
    }
    lappend kinds $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    utl::error FLW 1001 "Spares: no tie cell $::env(SPARE_TIE) in the libraries"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set tie_output [$mterm getName]
    }
}

# Widest first into the shorter line; line 0 is the lower row
set lines {{} {}}
set widths {0 0}
set members [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $kinds]
foreach master [concat $members [list $tie_master]] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $master]]
    lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
}

set row_height ""
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    break
}
if {$row_height eq ""} {
    utl::error FLW 1002 "Spares: the block has no rows"
}

# Extent: farthest cell centre from the group centre, which lies on the
# boundary between the two rows
set extent 0.0
foreach line {0 1} {
    set x [expr {-[lindex $widths $line] / 2.0}]
    set y [expr {($line - 0.5) * $row_height}]
    foreach master [lindex $lines $line] {
        set centre [expr {$x + [$master getWidth] / 2.0}]
        set extent [expr {max($extent, hypot($centre, $y))}]
        set x [expr {$x + [$master getWidth]}]
    }
}
set extent [spare_um [expr {$extent + $site_width}]]

# ------------------------------------------------------------------------------
# Rows, keep-outs and cells already placed
# ------------------------------------------------------------------------------

# Row segments by their lower edge, in database units
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}

# Macros with their halo, from the instance or from the level's setting
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        set halo_x [spare_dbu $::env(SPARE_HALO_X)]
        set halo_y [spare_dbu $::env(SPARE_HALO_Y)]
        lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taps and any other fixed cell, as spans of each row; the level's own cells
# are not legal yet and move aside
set taken [dict create]
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE"} {
        incr design_cells
    }
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc spare_blocked {x0 y0 x1 y1} {
    foreach box $::keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    if {[dict exists $::taken $y0]} {
        foreach span [dict get $::taken $y0] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 1
            }
        }
    }
    return 0
}

# Start of a line centred on x in the row at y, on a site, or "" where the
# line does not fit
proc spare_line_fits {x y width} {
    if {![dict exists $::segments $y]} {
        return ""
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment x0 x1 orient origin
        set start [expr {$origin + round(($x - $width / 2.0 - $origin) / double($::site_width)) * $::site_width}]
        if {$start >= $x0 && $start + $width <= $x1 && ![spare_blocked $start $y [expr {$start + $width}] [expr {$y + $::row_height}]]} {
            return [list $start $orient]
        }
    }
    return ""
}

# Lower-left of each line of a group centred on a row boundary, or ""
proc spare_group_fits {x boundary} {
    set placement {}
    foreach line {0 1} {
        set y [expr {$boundary + ($line - 1) * $::row_height}]
        set fit [spare_line_fits $x $y [lindex $::widths $line]]
        if {$fit eq ""} {
            return ""
        }
        lappend placement [list {*}$fit $y]
    }
    return $placement
}

# The legal group nearest to a point within the reach, in database units;
# its cells are marked as taken
proc spare_group_near {x y reach} {
    set step [expr {4 * $::site_width}]
    set base [expr {round(double($y) / $::row_height) * $::row_height}]
    set rows [expr {int($reach / $::row_height)}]
    set columns [expr {int($reach / $step)}]
    set candidates {}
    for {set row -$rows} {$row <= $rows} {incr row} {
        set boundary [expr {$base + $row * $::row_height}]
        for {set column -$columns} {$column <= $columns} {incr column} {
            set cx [expr {$x + $column * $step}]
            set distance [expr {hypot($cx - $x, $boundary - $y)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $cx $boundary]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx boundary
        set placement [spare_group_fits $cx $boundary]
        if {$placement eq ""} {
            continue
        }
        set west ""
        set east ""
        foreach fit $placement line {0 1} {
            lassign $fit start orient row_y
            dict lappend ::taken $row_y [list $start [expr {$start + [lindex $::widths $line]}]]
            set west [expr {$west eq "" ? $start : min($west, $start)}]
            set east [expr {$east eq "" ? $start + [lindex $::widths $line] : max($east, $start + [lindex $::widths $line])}]
        }
        return [list [expr {($west + $east) / 2.0}] $boundary $placement]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Samples of the free row area
# ------------------------------------------------------------------------------

# Every fourth row and about every micron along it. A point of the rows lies
# within half the diagonal of the sample step of a sample, which the radius
# gives up.
set sample_step_y [expr {4 * $row_height}]
set sample_step_x [expr {round(ceil(1.0 * $units / $site_width)) * $site_width}]
set sample_margin [spare_um [expr {hypot($sample_step_x, $sample_step_y) / 2.0}]]
set radius [expr {$::env(SPARE_DISTANCE) - $extent - $sample_margin}]
if {$radius <= 0} {
    utl::error FLW 1003 "Spares: SPARE_DISTANCE of $::env(SPARE_DISTANCE) um leaves no room beside a group of $extent um"
}
set radius_dbu [spare_dbu $radius]

set samples {}
set row_ys [lsort -integer [dict keys $segments]]
set first_y [lindex $row_ys 0]
foreach y $row_ys {
    if {($y - $first_y) % $sample_step_y} {
        continue
    }
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $sample_step_x / 2}]} {$x < $x1} {incr x $sample_step_x} {
            set sx [expr {$x}]
            set sy [expr {$y + $row_height / 2}]
            set inside 0
            foreach box $keep_outs {
                lassign $box bx0 by0 bx1 by1
                if {$sx >= $bx0 && $sx < $bx1 && $sy >= $by0 && $sy < $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend samples [list $sx $sy]
            }
        }
    }
}
if {![llength $samples]} {
    utl::error FLW 1004 "Spares: no free row area"
}

# ------------------------------------------------------------------------------
# Groups on a grid
# ------------------------------------------------------------------------------

set pitch [expr {int($radius_dbu * sqrt(2.0))}]
set xs [lmap sample $samples { lindex $sample 0 }]
set ys [lmap sample $samples { lindex $sample 1 }]
set west  [tcl::mathfunc::min {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set columns [expr {int(ceil(double([tcl::mathfunc::max {*}$xs] - $west + 1) / $pitch))}]
set grid_rows [expr {int(ceil(double([tcl::mathfunc::max {*}$ys] - $south + 1) / $pitch))}]
set offset_x [expr {$west - ($columns * $pitch - ([tcl::mathfunc::max {*}$xs] - $west)) / 2}]
set offset_y [expr {$south - ($grid_rows * $pitch - ([tcl::mathfunc::max {*}$ys] - $south)) / 2}]

# The sample nearest each tile's centre
set nearest [dict create]
foreach sample $samples {
    lassign $sample sx sy
    set tile [list [expr {($sx - $offset_x) / $pitch}] [expr {($sy - $offset_y) / $pitch}]]
    set cx [expr {$offset_x + ([lindex $tile 0] + 0.5) * $pitch}]
    set cy [expr {$offset_y + ([lindex $tile 1] + 0.5) * $pitch}]
    set distance [expr {hypot($sx - $cx, $sy - $cy)}]
    if {![dict exists $nearest $tile] || [lindex [dict get $nearest $tile] 0] > $distance} {
        dict set nearest $tile [list $distance $sx $sy]
    }
}

set groups {}
set search [spare_dbu $::env(SPARE_SEARCH)]
dict for {tile entry} $nearest {
    lassign $entry distance sx sy
    set group [spare_group_near $sx $sy $search]
    if {$group ne ""} {
        lappend groups $group
    }
}
set grid_groups [llength $groups]

# ------------------------------------------------------------------------------
# Holes and count
# ------------------------------------------------------------------------------

proc spare_gaps {samples groups} {
    set gaps {}
    foreach sample $samples {
        lassign $sample sx sy
        set best inf
        foreach group $groups {
            set best [expr {min($best, hypot($sx - [lindex $group 0], $sy - [lindex $group 1]))}]
        }
        lappend gaps $best
    }
    return $gaps
}

set estimate [expr {round($design_cells * $::env(SPARE_GROWTH))}]
set count [llength $kinds]
set share [expr {$::env(SPARE_SHARE) / 100.0}]
set needed [expr {int(ceil($share * $estimate / ($count - $share * ($count + 1))))}]

set gaps [spare_gaps $samples $groups]
set unreachable 0
while {1} {
    set worst [tcl::mathfunc::max {*}$gaps]
    if {$worst <= $radius_dbu && [llength $groups] >= $needed} {
        break
    }
    set index [lsearch -exact -real $gaps $worst]
    lassign [lindex $samples $index] sx sy
    set group [spare_group_near $sx $sy $search]
    if {$group eq ""} {
        # Nothing fits near this sample; it leaves the set, and the report
        # measures what that costs
        set samples [lreplace $samples $index $index]
        set gaps [lreplace $gaps $index $index]
        incr unreachable
        continue
    }
    lappend groups $group
    set gx [lindex $group 0]
    set gy [lindex $group 1]
    set index 0
    foreach sample $samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $gx, $sy - $gy)}]
        if {$distance < [lindex $gaps $index]} {
            lset gaps $index $distance
        }
        incr index
    }
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Numbered from the south-west, row by row
set groups [lsort -command {apply {{a b} {
    expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] > [lindex $b 0] ? 1 : -1}
}}} $groups]

proc spare_kind {master} {
    return [regsub {_ASAP7_.*$} [$master getName] {}]
}

set index 0
foreach group $groups {
    set label [format "%s%02d" $prefix $index]
    set tie_net [odb::dbNet_create $block "${label}_tie"]
    foreach fit [lindex $group 2] line {0 1} {
        lassign $fit x orient y
        foreach master [lindex $lines $line] {
            set inst [odb::dbInst_create $block $master "${label}_[spare_kind $master]"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$master eq $tie_master} {
                [$inst findITerm $tie_output] connect $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "CLOCK")} {
                        $iterm connect $tie_net
                    }
                }
            }
            # A flip-flop that must not be touched stops the tree builder
            # (ODB-0370), so only the gates and the tie are held
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [$master getWidth]}]
        }
    }
    $tie_net setDoNotTouch 1
    incr index
}
global_connect

utl::info FLW 1005 [format "Spares: %d groups of %d cells and a tie (%d on the grid, %d for holes and count), pitch %.1f um, radius %.1f um, extent %.1f um" \
                        [llength $groups] $count $grid_groups [expr {[llength $groups] - $grid_groups}] \
                        [spare_um $pitch] $radius $extent]
utl::info FLW 1006 [format "Spares: %d spares for about %d cells at the end (%d now), %.2f%%; %d samples had no room near them" \
                        [expr {[llength $groups] * $count}] $estimate $design_cells \
                        [expr {100.0 * [llength $groups] * $count / ($estimate + [llength $groups] * ($count + 1))}] $unreachable]
