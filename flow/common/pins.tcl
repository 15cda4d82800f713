# ==============================================================================
# pins.tcl - placement of a row of ports along one edge
# ==============================================================================

# Ports go on the edge in the order given (west to east, or south to north),
# spread evenly between two positions and moved to the nearest free track. On
# the layer of the M5 straps, the tracks under a strap and its spacing are
# skipped, so that no pin is shorted to the supply.

proc edge_pin_tracks {layer} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    return [lmap position $positions { expr {double($position) / $units} }]
}

proc edge_pin_blocked {layer position} {
    if {![info exists ::env(STRAP_PITCH)] || $layer ne "M5"} {
        return 0
    }
    set core   [[ord::get_db_block] getCoreArea]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    set start  [expr {double([$core xMin]) / $units + $::env(STRAP_OFFSET)}]
    set pair   [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
    set clear  [expr {$::env(STRAP_SPACING) + 0.024}]
    set phase  [expr {fmod($position - $start, $::env(STRAP_PITCH))}]
    if {$phase < 0} {
        set phase [expr {$phase + $::env(STRAP_PITCH)}]
    }
    return [expr {$phase > $::env(STRAP_PITCH) - $clear || $phase < $pair + $clear}]
}

proc place_edge_pins {names edge from to} {
    global edge_pins_used
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set length 0.24

    switch $edge {
        south { set layer M5; set fixed [expr {double([$die yMin]) / $units + $length / 2}] }
        north { set layer M5; set fixed [expr {double([$die yMax]) / $units - $length / 2}] }
        west  { set layer M4; set fixed [expr {double([$die xMin]) / $units + $length / 2}] }
        east  { set layer M4; set fixed [expr {double([$die xMax]) / $units - $length / 2}] }
    }
    set tracks [edge_pin_tracks $layer]
    set count  [llength $names]
    set step   [expr {($to - $from) / $count}]

    set index 0
    foreach name $names {
        set wanted [expr {$from + ($index + 0.5) * $step}]
        set best ""
        foreach track $tracks {
            if {[info exists edge_pins_used($edge,$track)] || [edge_pin_blocked $layer $track]} {
                continue
            }
            if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
                set best $track
            }
        }
        if {$best eq ""} {
            utl::error FLW 910 "No free track on the $edge edge for $name"
        }
        set edge_pins_used($edge,$best) 1
        if {$edge eq "south" || $edge eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $best $fixed] \
                -pin_size [list 0.024 $length]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $best] \
                -pin_size [list $length 0.024]
        }
        incr index
    }
}

# Bits of a bus, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
