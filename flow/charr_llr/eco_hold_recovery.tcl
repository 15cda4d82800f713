# ==============================================================================
# eco_hold_recovery.tcl - hold buffers that setup needs, made faster
# ==============================================================================

# The repair inserts hold buffers in its first round, and later rounds can
# leave them longer than hold needs. On a port input to the register file, an
# input buffer and one hold buffer left setup 1.1 ps short at sign-off while
# hold kept 63 ps at FF, and the repair swaps no hold buffer back. Where setup
# through a hold buffer is under the ECO's margin, the buffer becomes the
# smallest plain buffer, and goes back where hold would then fall under its
# margin. The caller routes the nets of the buffers that changed.

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set hold_masters $::env(HOLD_CELLS)
set fast_buffer  [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]

set candidates {}
foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $inst ref_name] in $hold_masters && [get_property $output slack_max] < $setup_margin} {
        lappend candidates $inst
    }
}

# A trial that goes back still leaves its nets to be routed again
set swapped 0
set ::eco_changed 0
if {[llength $candidates] && [llength $fast_buffer]} {
    set ::eco_changed [llength $candidates]
    global_route -start_incremental
    foreach inst $candidates {
        set master [get_property $inst ref_name]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set setup  [get_property $output slack_max]
        set hold   [get_property $output slack_min]
        replace_cell $inst [lindex $fast_buffer 0]
        set new_setup [get_property $output slack_max]
        set new_hold  [get_property $output slack_min]
        if {$new_hold < $hold_margin || $new_setup <= $setup} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            continue
        }
        incr swapped
        utl::info FLW 966 [format "ECO: %s from %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                               [get_full_name $inst] $master $setup $new_setup $hold $new_hold]
    }
}
utl::info FLW 967 "ECO: $swapped of [llength $candidates] hold buffers under the setup margin made faster"
