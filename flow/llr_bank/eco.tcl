# ==============================================================================
# eco.tcl - last timing repair on the routed bank
# ==============================================================================

define_corners slow fast
read_db $::env(ECO_DB)
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}

# The port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
read_spef $::env(ECO_SPEF)

# The functional constraints hold scan_en low, which leaves the slews on its
# nets unseen, while sign-off checks them in shift mode: six enable pins read
# 0.328 ns against 0.32 in bank-route-27. The case analysis is lifted for the
# whole ECO, as at the top.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(ECO_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set reports $::env(ECO_REPORTS)
set setup_margin $::env(ECO_SETUP_MARGIN)

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

proc eco_findings {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set tns   [total_negative_slack -max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    set fan   [sta::max_fanout_violation_count]
    utl::info FLW 960 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
                           $label $setup $tns $hold $slew $cap $fan]
    return [list $setup $hold $slew $cap $fan]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
lassign [eco_findings before] setup hold slew cap fan

if {$setup >= $setup_margin && $hold >= $::env(ECO_HOLD_MARGIN) && $slew + $cap + $fan == 0} {
    utl::info FLW 961 "ECO: no setup, hold, slew, capacitance or fanout violation, nothing to fix"
    file copy -force $::env(ECO_DB) $::env(ECO_OUT)
    exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [lmap iterm [$inst getITerms] {
                                             expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
                                         }]]
}

remove_fillers
global_route -start_incremental

# Routing the repairs lengthened the scan enable's nets: four clock gate
# enables read up to 322.5 ps against 320 after an ECO that left them at the
# limit (bank-route-28), so the repair keeps 5% in hand
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin {*}$::env(ECO_HOLD_ARGS)

# Cells that the repair left alone stay where they are
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Nets of new, resized, moved or removed cells lose their wires and are routed anew
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    foreach net_name [lindex $entry 2] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched $net_name $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "ECO: [dict size $touched] nets routed anew"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first
write_db $::env(ECO_OUT)

# ------------------------------------------------------------------------------
# After the repair
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $reports/output.spef
read_spef $reports/output.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt
eco_findings after
