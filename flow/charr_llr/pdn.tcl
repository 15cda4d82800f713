# ==============================================================================
# pdn.tcl - top supply grid
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Die grid
# ------------------------------------------------------------------------------

# M6 and M7 straps cross the whole die at one pitch, which the outline made a
# divisor of the bank array's steps, so every bank meets them at the same
# offset. The rails of the strips and channels reach them through M5 straps,
# which stop at the banks. The supply pins are the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
# The M6 pairs are placed so that one pair straddles the middle row of each
# bank: the top's drop analysis lays each bank's current on its M5 straps at
# that row, and the pair then takes it up within 0.2 um. The rows of both
# bank rows are a whole number of pitches apart.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bank_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bank_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
}
if {[llength $bank_rows] == 0} {
    utl::error FLW 955 "No bank instance to place the M6 straps against"
}
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
set pair_half [expr {(0.288 + 0.096) / 2}]
set m6_offset [expr {fmod([lindex $bank_rows 0] - $pair_half - $core_y0, $::env(TOP_STRAP_PITCH))}]
foreach row $bank_rows {
    set phase [expr {fmod($row - $pair_half - $core_y0 - $m6_offset, $::env(TOP_STRAP_PITCH))}]
    if {abs($phase) > 1e-3 && abs($phase - $::env(TOP_STRAP_PITCH)) > 1e-3} {
        utl::error FLW 956 "The bank rows are not a whole number of M6 pitches apart"
    }
}
utl::info FLW 957 [format "M6 straps at an offset of %.3f um, a pair across each bank's middle row" $m6_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(TOP_STRAP_PITCH) -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 \
    -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 cut spacing of 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# Each bank joins the M6 straps from its own M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {^llr_bank$} \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M5 M6}
