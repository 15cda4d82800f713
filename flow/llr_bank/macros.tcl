# ==============================================================================
# macros.tcl - bank memories in two columns beside the datapath
# ==============================================================================

# The plane and table memories have every pin on their west edge. The west
# column is mirrored so that its pins face the datapath in the middle, and the
# east column faces west as drawn. Both columns stand flush with the north
# edge of the core, which leaves full-height rows in the south for the
# ingress, command and configuration logic beside the south pins.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $units}]
set core_east  [expr {double([$core xMax]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]

# ------------------------------------------------------------------------------
# Memories by query
# ------------------------------------------------------------------------------

set table ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {g_plane_memory\\?\[([0-9])\\?\]} $name -> plane]} {
        set planes($plane) $inst
    } elseif {$master eq "fakeram7_128x64"} {
        set table $inst
    }
}
if {[array size planes] != 5 || $table eq ""} {
    utl::error FLW 920 "Expected five plane memories and one table memory, found [array size planes] and [llength $table]"
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Stacked from the north down; a position is put on the M4 grid of the pins.
# Each memory has an output pin 48 nm above its lower edge, which the router
# can't reach without a spacing fault when the next memory abuts it, so
# MACRO_STACK_GAP is left between them.
proc place_column {instances x orientation top} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $instances {
        set height [expr {double([[$inst getMaster] getHeight]) / $units}]
        set y [expr {floor(($top - $height) / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set top [expr {$y - $::env(MACRO_STACK_GAP)}]
    }
}

set plane_width [expr {double([[$planes(0) getMaster] getWidth]) / $units}]

place_column [list $planes(0) $planes(1) $planes(2)] $core_west MY $core_north
place_column [list $planes(3) $planes(4) $table] [expr {$core_east - $plane_width}] R0 $core_north

foreach inst [concat [lmap plane {0 1 2 3 4} {set planes($plane)}] [list $table]] {
    lassign [$inst getLocation] x y
    utl::info FLW 921 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
                           [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
