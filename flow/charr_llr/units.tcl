# ==============================================================================
# units.tcl - the strip of the top that holds each cell
# ==============================================================================

# A cell belongs to the first strip whose unit patterns match its name; the
# west strip takes the rest. The channel between the bank rows comes first,
# because its crossbar stages sit inside the crossbar's own instances.

proc unit_strip {name} {
    foreach strip {channel south north} {
        foreach pattern $::env([string toupper $strip]_UNITS) {
            if {[string match $pattern $name]} {
                return $strip
            }
        }
    }
    return west
}
