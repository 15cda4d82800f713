# ==============================================================================
# floorplan_figures.tcl - strips and gaps that the outline step settled
# ==============================================================================

proc floorplan_figure {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    if {$property eq "NULL"} {
        utl::error FLW 942 "The block has no $name; the outline step sets it"
    }
    return [$property getValue]
}
