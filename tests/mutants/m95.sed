# ==============================================================================
# m95.sed - bank_config with table_pending left out of the write request
# ==============================================================================

s/^module bank_config (/module bank_config_mutant (/
s/assign table_write_request = table_high_write | table_pending;/assign table_write_request = table_high_write | 1'b0;/
