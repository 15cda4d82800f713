# ==============================================================================
# without_cfg_valid.sed - llr_bank with cfg_valid left out of the root enable
# ==============================================================================

/assign root_enable = /s/ | cfg_valid | / | /
