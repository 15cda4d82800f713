# ==============================================================================
# without_table_low_write.sed - bank_config with the stage gate's enable left out
# ==============================================================================

/assign clock_enable = /s/ | table_low_write | / | /
