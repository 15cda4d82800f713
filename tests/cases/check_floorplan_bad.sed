# ==============================================================================
# check_floorplan_bad.sed - faults put into a placed bank DEF
# ==============================================================================

# Each edit must make its own check fail:
#   macro_orientation  plane memory 0 turned back to R0, pins to the wall
#   clock_pin          clk moved to 1 um from the west end of the south edge
#   scan_chains        the first scan input in the net list cut off its chain

/g_plane_memory\\\[0\\\]\.u_plane_memory\.u_macro fakeram_256x64/s/ FN ;/ N ;/
/^    - clk + NET clk /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 1000 /
0,/( [^ ]* SI )/s/( [^ ]* SI )//
