# ==============================================================================
# pdn.tcl - bank supply grid
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The M5 straps are the bank's supply pins, which the top joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Every memory gets a grid of its own, which joins its M4 supply stripes to
# the M5 straps that cross it.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set grid  "macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set exact "^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$"
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $exact] -halo $halo
    add_pdn_connect -grid $grid -layers {M4 M5}
}
