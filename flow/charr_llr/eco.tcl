# ==============================================================================
# eco.tcl - last timing repair on the routed top
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

# The banks are timed by their own view at each corner, so hold across a bank
# port sees the bank's fast clock-to-output and fast hold checks.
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
source $::env(ECO_RC)
read_spef $::env(ECO_SPEF)
set_dont_use $::env(ECO_DONT_USE)

set reports $::env(ECO_REPORTS)

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

proc eco_report {label} {
    set reports $::env(ECO_REPORTS)
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_$label.rpt
    set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
                     [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                     [sta::max_fanout_violation_count]]
    lassign $figures setup hold tns slew cap fanout
    utl::info FLW 960 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
                           $label $setup $tns $hold $slew $cap $fanout]
    return $figures
}

lassign [eco_report before] setup hold tns slew cap fanout

if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $slew + $cap + $fanout == 0} {
    utl::info FLW 961 "ECO: no setup, hold, slew, capacitance or fanout violation, nothing to fix"
    file copy -force $::env(ECO_DB) $::env(ECO_OUT)
    exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Port buffers are held, since sign-off wants a buffer at every port that
# switches
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Master, place and nets of every cell before the repair
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells are legalized; the others are held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Touched nets: those of new, resized or moved cells and of removed ones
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
            dict set touched [$net getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    foreach net_name [lindex $entry 2] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched $net_name 1
        }
    }
}

foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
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
eco_report after
