# ==============================================================================
# extract.tcl - parasitics of a routed stage
# ==============================================================================

# Extraction runs in a session of its own, since it drops the router's patches
# from the database in memory; a later session reads the SPEF instead.

read_db $::env(EXTRACT_DB)
source $::env(EXTRACT_RC)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
