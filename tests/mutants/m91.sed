# ==============================================================================
# m91.sed - bank_config with table_write_request inverted in table_pending
# ==============================================================================

s/^module bank_config (/module bank_config_mutant (/
s/      table_pending <= table_write_request & table_busy;/      table_pending <= ~table_write_request \& table_busy;/
