# ==============================================================================
# outline.tcl - top die around the bank array and its strips
# ==============================================================================

# The banks stand in two rows of four. The gaps between them are the least
# that hold their units and put every bank at the same place under the top's
# M6 and M7 straps, whose pitch is a whole number of grid steps. The north
# strip is as tall as its units need at STRIP_UTILIZATION and the south strip
# at SOUTH_STRIP_UTILIZATION, and the west strip takes the width that makes
# the die OUTLINE_ASPECT times as wide as it is tall. The results are kept on
# the block for the later steps.

source $::env(FLOW_LEVEL)/units.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Measured area by strip
# ------------------------------------------------------------------------------

foreach strip {south north west channel} {
    set need($strip) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set bank $master
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set strip [unit_strip [$inst getName]]
    set need($strip) [expr {$need($strip) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ------------------------------------------------------------------------------
# Array and strips on the placement grid
# ------------------------------------------------------------------------------

set grid     $::env(OUTLINE_GRID)
set margin   $::env(CORE_MARGIN)
set fill     $::env(STRIP_UTILIZATION)
set fill_s   $::env(SOUTH_STRIP_UTILIZATION)
set aspect   $::env(OUTLINE_ASPECT)
set pitch    $::env(TOP_STRAP_PITCH)

set bank_x   [expr {double([$bank getWidth]) / $units}]
set bank_y   [expr {double([$bank getHeight]) / $units}]

# Hooks run inside a procedure, so these take the grid as an argument
proc on_grid {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The least gap from a floor up that makes bank and gap a whole strap pitch
proc strap_gap {bank floor grid pitch} {
    set gap [on_grid $floor $grid]
    while {abs(fmod($bank + $gap + 1e-6, $pitch)) > 1e-3} {
        set gap [expr {$gap + $grid}]
    }
    return $gap
}

set gap_x [strap_gap $bank_x $::env(CHANNEL_GAP_MIN) $grid $pitch]
set floor_y [expr {max($::env(CHANNEL_GAP_MIN), $need(channel) / $fill / (4 * $bank_x + 3 * $gap_x))}]
set gap_y [strap_gap $bank_y $floor_y $grid $pitch]
if {$gap_x > $::env(CHANNEL_GAP_MAX) || $gap_y > $::env(CHANNEL_GAP_MAX)} {
    utl::error FLW 941 [format "Gaps of %.2f and %.2f um between the banks pass the limit of %.2f um" \
                            $gap_x $gap_y $::env(CHANNEL_GAP_MAX)]
}
set array_x  [expr {4 * $bank_x + 3 * $gap_x}]
set array_y  [expr {2 * $bank_y + $gap_y}]

# The core width depends on the west strip, so the strips are settled in turns
set core_x [expr {$array_x + $::env(WEST_STRIP_MIN)}]
for {set turn 0} {$turn < 8} {incr turn} {
    set south  [on_grid [expr {$need(south) / $fill_s / $core_x}] $grid]
    set north  [on_grid [expr {$need(north) / $fill / $core_x}] $grid]
    set core_y [expr {$south + $array_y + $north}]
    set die_y  [expr {$core_y + 2 * $margin}]
    set die_x  [on_grid [expr {$aspect * $die_y}] $grid]
    set core_x [expr {$die_x - 2 * $margin}]
}
set west [expr {$core_x - $array_x}]

if {$west < $::env(WEST_STRIP_MIN) || $west * $array_y * $fill < $need(west)} {
    utl::error FLW 940 [format "The west strip (%.2f um) can't hold its units (%.0f um2)" $west $need(west)]
}

foreach {name value} [list strip_south $south strip_north $north strip_west $west gap_x $gap_x gap_y $gap_y] {
    odb::dbDoubleProperty_create $block $name $value
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$die_x - $margin}] [expr {$die_y - $margin}]]

foreach strip {south north west channel} {
    puts [format "Outline: %-7s units %8.1f um2" $strip $need($strip)]
}
puts [format "Outline: die %.2f x %.2f um (%.3f:1), strips south %.2f, north %.2f, west %.2f um, gaps %.2f and %.2f um" \
          $die_x $die_y [expr {$die_x / $die_y}] $south $north $west $gap_x $gap_y]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
