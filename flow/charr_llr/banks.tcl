# ==============================================================================
# banks.tcl - the eight banks in two rows of four
# ==============================================================================

# Bank 2c stands in the south row and bank 2c+1 in the north row of column c,
# all in R0, so that each column's LLR pins face the north edge above it.
# Between the columns the gaps are routing channels only: rows there would be
# too short for taps, so they are cut out. The south and north units are then
# held to their strips by regions.

source $::env(FLOW_LEVEL)/floorplan_figures.tcl
source $::env(FLOW_LEVEL)/units.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set gap_x  [floorplan_figure gap_x]
set gap_y  [floorplan_figure gap_y]
set west   [expr {double([$core xMin]) / $units + [floorplan_figure strip_west]}]
set south  [expr {double([$core yMin]) / $units + [floorplan_figure strip_south]}]

# ------------------------------------------------------------------------------
# Banks by query
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llr_bank" && [regexp {^u_bank([0-7])$} [$inst getName] -> index]} {
        set banks($index) $inst
    }
}
if {[array size banks] != 8} {
    utl::error FLW 950 "Expected banks u_bank0 to u_bank7, found [array size banks]"
}
set bank_x [expr {double([[$banks(0) getMaster] getWidth]) / $units}]
set bank_y [expr {double([[$banks(0) getMaster] getHeight]) / $units}]

# ------------------------------------------------------------------------------
# Array
# ------------------------------------------------------------------------------

for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index / 2}]
    set row    [expr {$index % 2}]
    set x [expr {$west + $column * ($bank_x + $gap_x)}]
    set y [expr {$south + $row * ($bank_y + $gap_y)}]
    place_macro -macro_name [$banks($index) getName] -location [list $x $y] -orientation R0 -exact
    utl::info FLW 951 [format "u_bank%d at %.3f %.3f" $index $x $y]
}

# ------------------------------------------------------------------------------
# Routing channels between the columns
# ------------------------------------------------------------------------------

# Removes the part of every row that crosses the box, keeping both ends
proc cut_rows {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site   [$row getSite]
        set width  [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set left   [expr {($x0 - $origin_x) / $width}]
        set right  [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $width)) * $width}]
        set count  [$row getSiteCount]
        set end    [expr {$origin_x + $count * $width}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block "${name}_west" $site $origin_x $origin_y $orient HORIZONTAL $left $width
        }
        if {$right < $end} {
            odb::dbRow_create $block "${name}_east" $site $right $origin_y $orient HORIZONTAL \
                [expr {($end - $right) / $width}] $width
        }
    }
}

for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$west + ($column + 1) * $bank_x + $column * $gap_x}]
    foreach row {0 1} {
        set y0 [expr {$south + $row * ($bank_y + $gap_y)}]
        cut_rows [expr {round($x0 * $units)}] [expr {round(($x0 + $gap_x) * $units)}] \
            [expr {round($y0 * $units)}] [expr {round(($y0 + $bank_y) * $units)}]
    }
}

# ------------------------------------------------------------------------------
# Strips
# ------------------------------------------------------------------------------

# The placer keeps a region's cells inside it and all other cells outside, so
# only the south and north units get regions. They leave a band of rows
# along the die edge free for the port buffers that placement adds, and the
# west strip and the channel between the rows stay free for the other units
# and for repair buffers. The south strip is split in two. Each channel's
# head stands in a region of its own over the eighth of the south edge that
# holds its pins, in the lower CHANNEL_ROWS um of the strip, so that a
# port's path to its input registers and their clock gates stays short. The
# arbiters and multiplexers of all banks share the rows above. (Regions of
# their own under each column, in top-route-11, left the head beats' long
# wires without repeaters at placement, -400 ps, and broke the clock tree.)
set band [expr {round($::env(PORT_BUFFER_BAND) * $units)}]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set array_y0 [expr {round($south * $units)}]
set array_y1 [expr {$core_y1 - round([floorplan_figure strip_north] * $units)}]
set split [expr {$core_y0 + $band + round($::env(CHANNEL_ROWS) * $units)}]
if {$split >= $array_y0} {
    utl::error FLW 953 "The channel rows ($::env(CHANNEL_ROWS) um) leave no rows of the south strip for the crossbar"
}
set share [expr {($core_x1 - $core_x0) / 8}]

set boxes [dict create \
    crossbar [list $core_x0 $split $core_x1 $array_y0] \
    north [list $core_x0 $array_y1 $core_x1 [expr {$core_y1 - $band}]]]
for {set channel 0} {$channel < 8} {incr channel} {
    dict set boxes channel$channel [list [expr {$core_x0 + $channel * $share}] [expr {$core_y0 + $band}] \
                                        [expr {$core_x0 + ($channel + 1) * $share}] $split]
}
dict for {strip box} $boxes {
    set region($strip) [odb::dbRegion_create $block "strip_$strip"]
    $region($strip) setRegionType INCLUSIVE
    odb::dbBox_create $region($strip) {*}$box
    set group($strip) [odb::dbGroup_create $region($strip) "strip_${strip}_cells"]
    set members($strip) 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    set strip [unit_strip $name]
    # Instance names may keep the escapes of their bus indices
    if {$strip eq "south"} {
        if {[regexp {^g_channel(?:_reset)?\\?\[([0-7])\\?\]\.} $name -> channel]} {
            set strip channel$channel
        } else {
            set strip crossbar
        }
    }
    if {[info exists group($strip)]} {
        $group($strip) addInst $inst
        incr members($strip)
    }
}
foreach strip [dict keys $boxes] {
    utl::info FLW 952 "Strip $strip holds $members($strip) cells"
}
