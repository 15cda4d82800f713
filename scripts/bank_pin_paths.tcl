# ==============================================================================
# bank_pin_paths.tcl - worst top paths through chosen bank pins
# ==============================================================================

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

source [file join [file dirname [info script]] routed_session.tcl]
routed_session charr_llr $::env(PIN_PATH_LIBS) $::env(PIN_PATH_DB) $::env(PIN_PATH_SPEF) $::env(PIN_PATH_SDC)

# Each item is a side (max or min) and a bank pin pattern
foreach {side pattern} $::env(PIN_PATH_ITEMS) {
    set pins [get_pins -quiet u_bank*/$pattern]
    if {![llength $pins]} {
        fail "no bank pin matches $pattern"
    }
    puts "=== $::env(PIN_PATH_CORNER) $side through u_bank*/$pattern"
    report_checks -path_delay $side -through $pins -fields {slew cap} -digits 1
}
