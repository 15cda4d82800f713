# ==============================================================================
# picture.tcl - image of a layout from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply grid off, since it hides the cells and wires below it
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Placed layouts show the placement density over the macros
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}

# A map of some cells keeps the macros and the cells whose names match, and
# no wires; the viewer highlights only in its window
if {[info exists ::env(PICTURE_KEEP)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![regexp $::env(PICTURE_KEEP) [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
