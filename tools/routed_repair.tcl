# ==============================================================================
# routed_repair.tcl - laypnr's own repair of a routed database (top ECO)
# ==============================================================================

# The top's routed layout leaves its long nets as global routing estimated
# them, without repair. A repair on the extracted layout followed by one
# detailed route of every touched net did not converge at the top (371
# router violations after 31 rounds in top-route-8), because the new buffers
# stand in the crowded south strip. laypnr's repair_routed_timing repairs on
# extracted parasitics, routes and extracts again round by round, and undoes
# a round that makes things worse.
#
# Environment: ECO_DB, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_BANK_SLOW, ECO_BANK_FAST, ECO_RC, ECO_RULES, ECO_DONT_USE,
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_HOLD_ARGS, ECO_ROUNDS, ECO_REPORTS,
# ECO_POST_REPAIR,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS, HOLD_CELLS.

define_corners slow fast
read_db $::env(ECO_DB)
foreach library [concat $::env(ECO_SLOW_LIBS) $::env(ECO_BANK_SLOW)] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(ECO_FAST_LIBS) $::env(ECO_BANK_FAST)] {
    read_liberty -corner fast $library
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The constraints count port delays from the register nearest the mean
# clock arrival, and with both corners loaded they pick one register for
# both, while sign-off picks it at each corner alone: sign-off read a
# channel input's hold 12.3 ps worse at FF than this session did. The
# minimum port delays, all of 0, therefore count from the register nearest
# the fast corner's mean, as sign-off's at FF do.
set fast [dict get [::clock_arrival::sinks clk] fast]
set fast_mean [::clock_arrival::mean $fast]
set fast_reference ""
set fast_gap 1e9
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [dict keys $fast]] {
    set gap [expr {abs([dict get $fast $pin] - $fast_mean)}]
    if {$gap < $fast_gap} {
        set fast_gap $gap
        set fast_reference $pin
    }
}
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en}} {
        lappend timed_inputs $port
    }
}
set_input_delay  -min 0 -clock clk -reference_pin $fast_reference $timed_inputs
set_output_delay -min 0 -clock clk -reference_pin $fast_reference [all_outputs]
utl::info FLW 963 "ECO: minimum port delays count from [get_full_name $fast_reference] at FF"
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set reports $::env(ECO_REPORTS)
set rules   $::env(ECO_RULES)

proc routed_report {label} {
    set reports $::env(ECO_REPORTS)
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_$label.rpt
    report_failing_paths -format tsv -file $reports/eco_failing_$label.tsv
    utl::info FLW 960 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
                           $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
                           [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                           [sta::max_fanout_violation_count]]
}

extract_parasitics -for_timing -ext_model_file $rules
routed_report before


# Every port keeps a buffer of its own, since sign-off wants one at each
# port that switches; the repairs put one back where placement took it.
set_opt_config -keep_port_buffers 1

# The functional constraints hold scan_en low, which leaves the slews on its
# nets unseen, while sign-off checks them: the routed scan enable reached
# 355 ps against 320 at 109 test enables of clock gate copies in
# top-route-22. The case analysis is lifted for the repair alone.
unset_case_analysis [get_ports scan_en]

remove_fillers
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -hold_args $::env(ECO_HOLD_ARGS) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                     -top_routing_layer $::env(MAX_ROUTING_LAYER)] \
    -skip_antennas

set_case_analysis 0 [get_ports scan_en]

# The level's own changes after the repair, such as hold buffers taken out,
# each followed by a route of the nets whose pins changed
if {[info exists ::env(ECO_POST_REPAIR)] && $::env(ECO_POST_REPAIR) ne ""} {
    extract_parasitics -for_timing -ext_model_file $rules
    source $::env(ECO_POST_REPAIR)
    if {$::eco_changed} {
        global_route -end_incremental
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first
write_db $::env(ECO_OUT)

extract_parasitics -for_timing -ext_model_file $rules
routed_report after
