# ==============================================================================
# with_hold_term.sed - llr_bank with the emission hold added to the root enable
# ==============================================================================

/assign root_enable = /s/plane_load | /plane_load | hold_q | /
