# ==============================================================================
# estimate_parasitics.tcl - SPEF of a placed level, estimated
# ==============================================================================

read_db $::env(ESTIMATE_DB)
foreach library $::env(ESTIMATE_LIBS) {
    read_liberty $library
}
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
