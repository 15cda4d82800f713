# ==============================================================================
# handoff_check.tcl - read-back of one level's hand-off views at one corner
# ==============================================================================

set folder   $::env(CHECK_FOLDER)
set level    $::env(CHECK_LEVEL)
set corner   $::env(CHECK_CORNER)
set parts    $::env(CHECK_PARTS)
set work     $::env(CHECK_WORK)
set period   $::env(CHECK_PERIOD)
set layout   [llength [info commands read_lef]]
set program  [expr {$layout ? "layout" : "timer"}]
set session  "$program $level $corner"
set failures 0

proc result {ok text} {
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $::session $text]
    if {!$ok} {
        incr ::failures
    }
}

proc figure {name value} {
    puts "FIGURE ${::program}_$name $value"
}

# A read that fails is counted, and the session goes on with the next one
proc attempt {what body} {
    if {[catch {uplevel #0 $body} message]} {
        result 0 "$what: [lindex [split $message \n] 0]"
        return 0
    }
    return 1
}

# Ports of a flat netlist's module, as {direction range name}
proc netlist_ports {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set ports {}
    foreach {match direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $text] {
        lappend ports [list $direction $range $name]
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction range name
        if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return [lsort $bits]
}

# A wrapper with the block's own port names around one instance of its view
proc write_wrapper {path ports} {
    set names [lmap port $ports { lindex $port 2 }]
    set file [open $path w]
    puts $file "module $::level\_wrapper ([join $names {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  $::level u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
}

# The timers give NULL, not an empty string, for an instance without a view
proc view_of {instance} {
    set cell [get_property $instance liberty_cell]
    return [expr {$cell in {"" NULL} ? "" : [get_full_name $cell]}]
}

# Worst path from or to some ports, as {slack start end}; empty if none
proc worst_path {direction ports delay} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set cell_libs $::env(CHECK_LIBS)
set view_lib  $folder/${level}_$corner.lib
set bank_lib  $folder/llr_bank_$corner.lib
set view_lef  $folder/$level.lef
set bank_lef  $folder/llr_bank.lef
set netlist   $folder/$level.v
set spef      $folder/${level}_$corner.spef
set sdc       $folder/constraints/$level.func.sdc
set shift_sdc $folder/constraints/$level.shift.sdc
set tech_lef  $::env(CHECK_TECH_LEF)
set cell_lefs $::env(CHECK_CELL_LEFS)

set with_views   [expr {"views" in $parts || "compare" in $parts}]
set with_netlist [expr {"netlist" in $parts || "compare" in $parts}]
set with_bank    [expr {$level eq "charr_llr" && $with_netlist}]

set inputs [list $netlist]
if {$with_views} {
    lappend inputs $view_lib
}
if {$with_netlist} {
    lappend inputs {*}$cell_libs $spef $sdc $shift_sdc
}
if {$with_bank} {
    lappend inputs $bank_lib
}
if {$layout} {
    lappend inputs $tech_lef
    if {$with_views} {
        lappend inputs $view_lef
    }
    if {$with_netlist} {
        lappend inputs {*}$cell_lefs
    }
    if {$with_bank} {
        lappend inputs $bank_lef
    }
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {$with_netlist && ![llength $cell_libs]} {
    lappend missing "cell libraries of $corner"
}
if {[llength $missing]} {
    result 0 "missing inputs: $missing"
    exit 1
}
file mkdir $work

# The constraints must read without any file outside the hand-off, such as a
# procedure of the sign-off installation
rename source source_anywhere
proc source {args} {
    set path [file normalize [lindex $args end]]
    if {![string match [file normalize $::folder]/* $path]} {
        error "sources $path, which is outside the hand-off folder"
    }
    uplevel 1 [list source_anywhere {*}$args]
}

# ------------------------------------------------------------------------------
# Abstracts and libraries
# ------------------------------------------------------------------------------

if {$layout} {
    attempt "LEF $tech_lef" { read_lef $tech_lef }
    if {$with_netlist} {
        foreach path $cell_lefs {
            attempt "LEF $path" [list read_lef $path]
        }
    }
    if {$with_bank} {
        attempt "LEF $bank_lef" { read_lef $bank_lef }
    }
    if {$with_views} {
        attempt "LEF $view_lef" { read_lef $view_lef }
    }
}

if {$with_netlist} {
    foreach path $cell_libs {
        attempt "Liberty $path" [list read_liberty $path]
    }
}
if {$with_bank} {
    attempt "Liberty $bank_lib" { read_liberty $bank_lib }
}
if {$with_views} {
    attempt "Liberty $view_lib" { read_liberty $view_lib }
}

set ports [netlist_ports $netlist]
set bits  [port_bits $ports]
result [expr {[llength $bits] > 0}] "[llength $bits] port bits in $netlist"

# ------------------------------------------------------------------------------
# Views in a wrapper
# ------------------------------------------------------------------------------

# Ports whose arcs are reported: data inputs, and outputs for clock to output
dict set probes charr_llr {ch* llr_*}
dict set probes llr_bank  {in_* llr_*}

# The instance is linked to the view only if the file's library is named
# after its own corner, which also catches files of two corners swapped.
if {"views" in $parts} {
    set wrapper $work/${level}_wrapper_$program.v
    write_wrapper $wrapper $ports
    set linked ""
    if {[attempt "wrapper $wrapper" { read_verilog $wrapper; link_design ${level}_wrapper }]} {
        set linked [view_of [get_cells u_block]]
        result [expr {$linked eq "${level}_$corner/$level"}] "u_block linked to [expr {$linked eq "" ? "no view" : $linked}], expected ${level}_$corner/$level"
    }
    if {$linked eq "${level}_$corner/$level"} {
        set view_bits [lsort [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] 8 end }]]
        result [expr {$view_bits eq $bits}] \
            "Liberty pins of $level ([llength $view_bits]) against the netlist's ports ([llength $bits])"

        if {$layout} {
            set master [[ord::get_db] findMaster $level]
            if {$master eq "NULL"} {
                result 0 "no cell $level in $view_lef"
            } else {
                set lef_bits {}
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        lappend lef_bits [$term getName]
                    }
                }
                set lef_bits [lsort $lef_bits]
                result [expr {$lef_bits eq $bits}] \
                    "LEF pins of $level ([llength $lef_bits]) against the netlist's ports ([llength $bits])"
                set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
                figure lef_size_${level}_um [format %.3fx%.3f [expr {double([$master getWidth]) / $microns}] \
                                                 [expr {double([$master getHeight]) / $microns}]]
            }
        }

        # The view's arcs count from its clock pin, so the clock is
        # propagated, with nothing outside, and every port delay is zero.
        create_clock -name clk -period $period [get_ports clk]
        set_propagated_clock [get_clocks clk]
        set data_inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ne "clk"} {
                lappend data_inputs $port
            }
        }
        set_input_delay  0 -clock clk $data_inputs
        set_output_delay 0 -clock clk [all_outputs]

        lassign [dict get $probes $level] from to
        foreach {name direction pattern delay} [list setup from $from max hold from $from min \
                                                    clock_to_output to $to max] {
            set worst [worst_path $direction [get_ports $pattern] $delay]
            if {![llength $worst]} {
                result 0 "no $name arc of the view $direction $pattern"
                continue
            }
            lassign $worst slack start end
            set value [expr {$name eq "hold" ? -$slack : $period - $slack}]
            figure ${name}_${level}_${corner}_ps [format %.1f $value]
            result 1 [format "worst %s arc of the view %s %s, %s to %s, %.1f ps" $name $direction $pattern $start $end $value]
            report_checks -$direction [get_ports $pattern] -path_delay $delay -digits 1
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

if {"netlist" in $parts} {
    if {[attempt "netlist $netlist" { read_verilog $netlist; link_design $level }]} {

        # A cell linked without a timing view breaks its paths silently,
        # so only physical cells may be without one.
        set physical_only {DECAP* FILLER* TAPCELL*}
        set cells 0
        set boxes {}
        foreach instance [get_cells *] {
            set master [get_property $instance ref_name]
            if {[view_of $instance] ne ""} {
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
        figure netlist_cells_${level}_$corner $cells
        result [expr {$cells > 0 && ![llength $boxes]}] \
            "$cells cells with a timing view, [llength $boxes] without [lrange $boxes 0 4]"

        if {[attempt "SPEF $spef" { read_spef $spef }]} {
            with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
            if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
                && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {

                # A driver whose net has no load has no wire to extract
                set loaded {}
                foreach line [split $annotation \n] {
                    if {![regexp {^ (\S+)$} $line -> driver]} {
                        continue
                    }
                    set object [get_pins -quiet $driver]
                    if {![llength $object]} {
                        set object [get_ports -quiet $driver]
                    }
                    set net [expr {[llength $object] == 1 ? [get_nets -quiet -of_objects $object] : ""}]
                    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                        lappend loaded $driver
                    }
                }
                figure unannotated_drivers_${level}_$corner [expr {$unannotated + $partial}]
                result [expr {![llength $loaded]}] \
                    "$unannotated unannotated and $partial partially annotated drivers, [llength $loaded] of them with loads [lrange $loaded 0 4]"
            } else {
                result 0 "report_parasitic_annotation not understood"
            }
        }

        # The level's own functional constraints, on its built tree
        set ::clock_tree_built 1
        if {[attempt "SDC $sdc" { read_sdc $sdc }]} {
            set_propagated_clock [all_clocks]
            foreach side {setup hold} delay {max min} {
                set slack [worst_slack -$delay]
                figure netlist_${side}_wns_${level}_${corner}_ps [format %.1f $slack]
                result [expr {abs($slack) < 1e6}] \
                    [format "%s of the netlist with its SPEF and func constraints, worst slack %.1f ps" $side $slack]
            }
            report_checks -path_delay max -digits 1
            report_checks -path_delay min -digits 1
        }

        # The shift constraints come last and define the clock anew
        attempt "SDC $shift_sdc" {
            delete_clock [all_clocks]
            read_sdc $shift_sdc
        }
    }
}

# ------------------------------------------------------------------------------
# View against the level's own timing
# ------------------------------------------------------------------------------

# Both designs read the level's functional constraints with the tree flag
# unset, so that every port delay counts from the clock edge at the clock
# port, and the clock is propagated afterwards.
proc port_slacks {probes} {
    unset -nocomplain ::clock_tree_built
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
    set found {}
    foreach {direction port} $probes {
        foreach side {setup hold} delay {max min} {
            set worst [worst_path $direction [get_ports $port] $delay]
            if {[llength $worst]} {
                dict set found "$direction $port $side" $worst
            }
        }
    }
    return $found
}

if {"compare" in $parts} {
    set compared {from ch0_valid from ch3_data[17] from ch6_tag[0] from reg_req from llr_ready
                  to llr_valid to llr_data[0] to llr_data[63] to ch0_ready to reg_ack}
    set view {}
    set own {}
    set wrapper $work/${level}_wrapper_$program.v
    write_wrapper $wrapper $ports
    if {[attempt "wrapper $wrapper" { read_verilog $wrapper; link_design ${level}_wrapper }]} {
        attempt "SDC $sdc on the view" { set view [port_slacks $compared] }
    }
    if {[attempt "netlist $netlist" { read_verilog $netlist; link_design $level; read_spef $spef }]} {
        attempt "SDC $sdc on the netlist" { set own [port_slacks $compared] }
    }

    puts [format "COMPARE %-20s %-5s %9s %9s %10s  %s" path check view own difference "register of the netlist"]
    foreach {direction port} $compared {
        foreach side {setup hold} {
            set key "$direction $port $side"
            if {![dict exists $view $key] || ![dict exists $own $key]} {
                result 0 "no $side path $direction $port in the [expr {[dict exists $view $key] ? {netlist} : {view}}]"
                continue
            }
            set view_slack [lindex [dict get $view $key] 0]
            lassign [dict get $own $key] own_slack start end
            set difference [expr {$view_slack - $own_slack}]
            puts [format "COMPARE %-20s %-5s %9.1f %9.1f %+10.1f  %s" "$direction $port" $side $view_slack \
                      $own_slack $difference [expr {$direction eq "from" ? $end : $start}]]
            figure view_minus_own_${side}_${direction}_[string map {[ _ ] {}} $port]_${corner}_ps [format %.1f $difference]
        }
    }
}

puts [format "%s  %s: %d failures" [expr {$failures ? "FAIL" : "PASS"}] $session $failures]
exit [expr {$failures > 0}]
