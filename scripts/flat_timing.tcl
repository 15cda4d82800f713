# ==============================================================================
# flat_timing.tcl - flat timing of the top and its banks, one corner
# ==============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set banks   $::env(FLAT_BANKS)
set failures 0

proc result {ok text} {
    puts [format "%s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set bank_spefs $::env(FLAT_BANK_SPEFS)
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST) \
                $::env(FLAT_TOP_SPEF) [dict values $bank_spefs] $::env(FLAT_SDC)]
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    result 0 "$mode $corner: missing inputs: $missing"
    exit 1
}
file mkdir $reports

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design charr_llr

# A cell without a timing view is linked as an empty box and silently
# breaks its paths, so only physical cells may stay without one.
set physical_only {DECAP* FILLER* TAPCELL*}
set cells 0
set boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set master [get_property $instance ref_name]

    # An instance without a view reads as NULL, not as an empty string
    if {[get_property $instance liberty_cell] ni {"" NULL}} {
        incr cells
        continue
    }
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {!$physical} {
        lappend boxes "[get_full_name $instance] ($master)"
    }
}
figure flat_cells_${mode}_$corner $cells
result [expr {![llength $boxes]}] "$mode $corner: [llength $boxes] cells without a timing view [lrange $boxes 0 4]"

set bank_cells [lsort [lmap instance [get_cells * -filter "ref_name == llr_bank"] { get_full_name $instance }]]
result [expr {$bank_cells eq [lsort $banks]}] "$mode $corner: bank instances $bank_cells, expected $banks"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
dict for {bank spef} $bank_spefs {
    read_spef -path $bank $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# The top's constraints see each bank as its view, so the derate of the
# SRAMs, which have a typical model only, is the one of the bank's own
# constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    figure unannotated_drivers_${mode}_$corner $unannotated
    figure partially_annotated_drivers_${mode}_$corner $partial
    set listed [dict create top {}]
    foreach bank $banks {
        dict set listed $bank {}
    }
    # A driver whose net has no load has no wire to extract, so it is only
    # counted. A listed name that is not found again counts as unannotated.
    set counted 0
    set unloaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        incr counted
        set object [get_pins -quiet $driver]
        if {![llength $object]} {
            set object [get_ports -quiet $driver]
        }
        if {[llength $object] == 1} {
            set net [get_nets -quiet -of_objects $object]
            set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
            if {[get_property $object is_port]} {
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads == 0} {
                lappend unloaded $driver
                continue
            }
        }
        set scope [expr {[regexp {^(u_bank\d+)/} $driver -> bank] ? $bank : "top"}]
        dict lappend listed $scope $driver
    }
    figure unloaded_unannotated_drivers_${mode}_$corner [llength $unloaded]
    if {[llength $unloaded]} {
        puts "NOTE  $mode $corner: [llength $unloaded] unannotated drivers have no load [lrange $unloaded 0 4]"
    }
    result [expr {$counted == $unannotated + $partial}] \
        "$mode $corner: $counted drivers listed, $unannotated unannotated and $partial partially annotated counted"
    dict for {scope drivers} $listed {
        result [expr {![llength $drivers]}] \
            "$mode $corner: $scope has [llength $drivers] unannotated or partially annotated drivers [lrange $drivers 0 4]"
    }
} else {
    result 0 "$mode $corner: report_parasitic_annotation not understood (annotation.rpt)"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

set slack(setup) [worst_slack -max]
set slack(hold)  [worst_slack -min]
figure setup_wns_${mode}_${corner}_ps [format %.1f $slack(setup)]
figure setup_tns_${mode}_${corner}_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_${mode}_${corner}_ps  [format %.1f $slack(hold)]
figure hold_tns_${mode}_${corner}_ps  [format %.1f [total_negative_slack -min]]
result [expr {$slack(setup) >= 0}] [format "%s %s: setup WNS %.1f ps" $mode $corner $slack(setup)]
result [expr {$slack(hold) >= 0}]  [format "%s %s: hold WNS %.1f ps" $mode $corner $slack(hold)]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clock and the scan enable, which case analysis holds, start no path
set quiet_ports {clk scan_en}

# Start and end points of each level: ports, register and clock gate pins
# of the top, register and clock gate pins inside the banks
set in_bank {^u_bank\d+/}
set gate_pins [get_pins -of_objects [get_cells -hierarchical * -filter "is_clock_gate == 1"] \
                   -filter "direction == input && is_clock == 0"]
# Spare cells, whose clock pins are tied, start and end nothing
proc spare_pin {pin} {
    return [string match $::env(SPARE_PREFIX)* [file tail [file dirname [get_full_name $pin]]]]
}

foreach side {start end} pins [list [all_registers -clock_pins] [concat [all_registers -data_pins] $gate_pins]] {
    foreach pin $pins {
        if {[spare_pin $pin]} {
            continue
        }
        if {[regexp $in_bank [get_full_name $pin]]} {
            lappend points(bank_$side) $pin
        } else {
            lappend points(top_$side) $pin
        }
    }
}
set top_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_ports} {
        lappend top_inputs $port
    }
}
lappend points(top_start) {*}$top_inputs
lappend points(top_end) {*}[all_outputs]

set bank_outputs [get_pins [lmap bank $banks { string cat $bank /* }] -filter "direction == output"]

set crossings [open $reports/crossings.rpt w]
foreach {name from to through} [list \
        top_to_top   top_start  top_end  {} \
        top_to_bank  top_start  bank_end {} \
        bank_to_top  bank_start top_end  {} \
        bank_to_bank bank_start bank_end {} \
        bank_to_bank_via_top bank_start bank_end $bank_outputs] {
    set filter [list -from $points($from) -to $points($to)]
    if {[llength $through]} {
        lappend filter -through $through
    }
    foreach side {setup hold} delay {max min} {
        set paths [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set path_slack [get_property $path slack]
            if {$worst eq "" || $path_slack < [lindex $worst 0]} {
                set worst [list $path_slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            puts "NOTE  $mode $corner: no $side path $name"
            continue
        }
        lassign $worst path_slack start end
        set category($name,$side) $path_slack
        figure ${side}_wns_${name}_${mode}_${corner}_ps [format %.1f $path_slack]
        puts [format "PATH  %s %s %-20s %-5s %8.1f ps  %s -> %s" $mode $corner $name $side $path_slack $start $end]
        with_output_to_variable text {
            report_checks {*}$filter -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
        }
        puts $crossings "# $name, $side"
        puts $crossings $text
    }
}
close $crossings

# Every path must fall in one of the groups
foreach side {setup hold} {
    set worst {}
    foreach name {top_to_top top_to_bank bank_to_top bank_to_bank} {
        if {[info exists category($name,$side)]} {
            lappend worst $category($name,$side)
        }
    }
    if {![llength $worst]} {
        result 0 "$mode $corner: no $side path in any group"
        continue
    }
    set worst [tcl::mathfunc::min {*}$worst]
    result [expr {abs($worst - $slack($side)) < 0.05}] \
        [format "%s %s: worst %s path of the groups %.1f ps, of the design %.1f ps" $mode $corner $side $worst $slack($side)]
}

# ------------------------------------------------------------------------------
# Slack against the top's view-based timing
# ------------------------------------------------------------------------------

# The top's own timing sees the banks by their views, so it compares with
# the flat paths that start or end at the top.
proc view_slack {path mode corner side} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[string match *.json $path]} {
        if {[regexp "\"${side}_slack_${mode}_${corner}_ns\": *(-?\[0-9.eE+-\]+)" $text -> value]} {
            return [expr {1000.0 * $value}]
        }
    } elseif {$mode eq "func" && [regexp {ECO (?:after|before): setup WNS (\S+) ps, TNS \S+ ps, hold WNS (\S+) ps} \
                                      [lindex [regexp -all -inline {ECO (?:after|before):[^\n]*} $text] end] -> setup hold]} {
        if {$side eq "setup" && $corner eq "SS" || $side eq "hold" && $corner in {SS FF}} {
            return [set $side]
        }
    } elseif {$mode eq "func" && $corner eq "SS" && [regexp "${side}_wns_ps +(\\S+)" $text -> value]} {
        return $value
    }
    return ""
}

set view_report $::env(FLAT_VIEW_REPORT)
foreach side {setup hold} {
    set flat {}
    foreach name {top_to_top top_to_bank bank_to_top} {
        if {[info exists category($name,$side)]} {
            lappend flat $category($name,$side)
        }
    }
    set view [expr {[file readable $view_report] ? [view_slack $view_report $mode $corner $side] : ""}]
    if {$view eq "" || ![llength $flat]} {
        puts "NOTE  $mode $corner: no view-based $side slack of the top in $view_report"
        continue
    }
    set flat [tcl::mathfunc::min {*}$flat]
    figure ${side}_view_${mode}_${corner}_ps [format %.1f $view]
    figure ${side}_flat_minus_view_${mode}_${corner}_ps [format %.1f [expr {$flat - $view}]]
    puts [format "NOTE  %s %s: %s slack at the top %.1f ps flat, %.1f ps by the bank views (%s)" \
              $mode $corner $side $flat $view $view_report]
}

# ------------------------------------------------------------------------------
# Port register skew
# ------------------------------------------------------------------------------

# Clock pin of every register, by instance
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[spare_pin $pin]} {
        continue
    }
    dict set clock_pin [file dirname [get_full_name $pin]] $pin
}

# Clock pins of the registers among the pins, inside the scope if one is given
proc register_clocks {pins {scope ""}} {
    set found {}
    foreach pin $pins {
        set instance [file dirname [get_full_name $pin]]
        if {$scope ne "" && ![string match $scope/* $instance]} {
            continue
        }
        if {[dict exists $::clock_pin $instance]} {
            dict set found $instance [dict get $::clock_pin $instance]
        }
    }
    return [dict values $found]
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set period [get_property [get_clocks clk] period]
set skew_limit [expr {max(0.05 * $period, 30.0)}]
set groups [dict create top \
    [concat [register_clocks [get_fanout -from $top_inputs -endpoints_only -flat]] \
            [register_clocks [get_fanin -to [all_outputs] -startpoints_only -flat]]]]
foreach bank $banks {
    set inputs {}
    foreach pin [get_pins $bank/* -filter "direction == input"] {
        if {[file tail [get_full_name $pin]] ni $quiet_ports} {
            lappend inputs $pin
        }
    }
    dict set groups $bank \
        [concat [register_clocks [get_fanout -from $inputs -endpoints_only -flat] $bank] \
                [register_clocks [get_fanin -to [get_pins $bank/* -filter "direction == output"] -startpoints_only -flat] $bank]]
}

dict for {group registers} $groups {
    dict set groups $group [lsort -unique $registers]
    figure port_registers_${group}_${mode}_$corner [llength [dict get $groups $group]]
}

set skew_report [open $reports/skew.rpt w]
if {!$propagated} {
    result 0 "$mode $corner: port register skew not checked, the clocks are ideal"
} else {
    set mean [mean_clock_arrival clk]
    figure clock_arrival_mean_${mode}_${corner}_ps [format %.1f $mean]
    puts $skew_report [format "mean arrival at the registers %.1f ps, limit %.1f ps" $mean $skew_limit]
    dict for {group registers} $groups {
        set worst {0 none}
        set over 0
        foreach pin $registers {
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                puts $skew_report "[get_full_name $pin]: no arrival of clk"
                incr over
                continue
            }
            set off [expr {abs($arrival - $mean)}]
            puts $skew_report [format "%-8s %8.1f %6.1f  %s" $group $arrival $off [get_full_name $pin]]
            if {$off > $skew_limit} {
                incr over
            }
            if {$off > [lindex $worst 0]} {
                set worst [list $off [get_full_name $pin] $arrival]
            }
        }
        lassign $worst off name arrival
        figure port_skew_${group}_${mode}_${corner}_ps [format %.1f $off]
        result [expr {$over == 0 && [llength $registers] > 0}] \
            [format "%s %s: %s port registers %d, %d over %.1f ps from the mean, worst %.1f ps at %s" \
                 $mode $corner $group [llength $registers] $over $skew_limit $off $name]
    }
}
with_output_to_variable text { report_clock_skew -digits 1 }
puts $skew_report $text
with_output_to_variable text { report_clock_latency -digits 1 }
puts $skew_report $text
close $skew_report

# ------------------------------------------------------------------------------
# Register clock arrival by level
# ------------------------------------------------------------------------------

# Mean arrival of the top's registers and of each bank's, macros and clock
# gates left out. The limits are judged only where they are given.
if {$propagated} {
    set arrivals [dict create top {}]
    foreach bank $banks {
        dict set arrivals $bank {}
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell] || [string match ICG* $cell] || [spare_pin $pin]} {
            continue
        }
        set name [get_full_name $pin]
        set scope [expr {[regexp $in_bank $name] ? [lindex [split $name /] 0] : "top"}]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            result 0 "$mode $corner: no arrival of clk at $name"
            continue
        }
        dict lappend arrivals $scope $arrival
    }
    set top_mean ""
    dict for {scope values} $arrivals {
        if {![llength $values]} {
            result 0 "$mode $corner: no register arrival in $scope"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$scope eq "top"} {
            set top_mean $mean
        }
        figure clock_arrival_${scope}_${mode}_${corner}_ps [format %.1f $mean]
        puts [format "ARRIVAL %s %s %-8s %6d registers, mean %6.1f ps, %6.1f to %6.1f ps" $mode $corner $scope \
                  [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    if {[info exists ::env(FLAT_ARRIVAL_TOP_MAX)] && $top_mean ne ""} {
        result [expr {$top_mean <= $::env(FLAT_ARRIVAL_TOP_MAX)}] \
            [format "%s %s: top registers clocked at %.1f ps on the mean, at most %s ps" $mode $corner $top_mean $::env(FLAT_ARRIVAL_TOP_MAX)]
        foreach bank $banks {
            set values [dict get $arrivals $bank]
            if {![llength $values]} {
                continue
            }
            set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $top_mean}]
            figure clock_arrival_offset_${bank}_${mode}_${corner}_ps [format %.1f $offset]
            result [expr {abs($offset) <= $::env(FLAT_ARRIVAL_BANK_OFFSET)}] \
                [format "%s %s: %s registers %+.1f ps from the top's on the mean, at most %s ps" $mode $corner $bank $offset $::env(FLAT_ARRIVAL_BANK_OFFSET)]
        }
    }
}

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach kind {slew capacitance fanout} {
    set count [sta::max_${kind}_violation_count]
    figure max_${kind}_violations_${mode}_$corner $count
    result [expr {$count == 0}] "$mode $corner: $count max $kind violations"
}

exit [expr {$failures > 0}]
