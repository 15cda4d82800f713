# ==============================================================================
# m15.sed - bank_config with table_pending never set
# ==============================================================================

s/^module bank_config (/module bank_config_mutant (/
s/      table_pending <= table_write_request & table_busy;/      table_pending <= 1'b0;/
