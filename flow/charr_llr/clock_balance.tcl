# ==============================================================================
# clock_balance.tcl - bank branch delayed against the logic tree
# ==============================================================================

# A bank's registers are clocked the view's insertion delay after its clock
# pin. The branch that arrives first, the bank trunk or the top's tree, gets
# buffers ahead of it until the banks' registers and the top's registers are
# clocked at the same mean time at the slow corner.

# Insertion delay of the bank's view by input slew (max_clock_tree_path)
proc view_insertion {library} {
    set file [open $library]
    set text [read $file]
    close $file
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set start [string first max_clock_tree_path $text]
    if {$start < 0 || ![info exists index]} {
        utl::error FLW 980 "No clock insertion delay in $library"
    }
    regexp -start $start {cell_rise\(template_3\)\s*\{\s*values\("([^"]*)"\)} $text -> values
    return [list [split $index ,] [split $values ,]]
}

proc table_value {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean clock arrival of the top's registers, and of each bank's registers
proc clock_offsets {insertion} {
    set top {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [string match $::env(SPARE_PREFIX)* [get_full_name $pin]]} {
            continue
        }
        lappend top [get_property $pin arrival_max_rise]
    }
    set banks {}
    foreach pin [get_pins u_bank*/$::env(CLOCK_PORT)] {
        set slew [get_property $pin slew_max_rise]
        dict set banks [get_full_name [get_cells -of_objects $pin]] \
            [expr {[get_property $pin arrival_max_rise] + [table_value $insertion $slew]}]
    }
    return [list [mean $top] $banks]
}

proc delay_cell {loads} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set place [[[lindex $loads 0] getInst] getLocation]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -load_pins [lmap iterm $loads { get_pins [$iterm getName] }] \
        -location [list [expr {[lindex $place 0] / double($units)}] [expr {[lindex $place 1] / double($units)}]] \
        -buffer_name clock_delay -net_name clock_delay
    detailed_placement
    estimate_parasitics -placement
}

# Each bank aims at the top's mean plus CLOCK_BALANCE_TARGET, within the
# tolerance. The top's tree waits first, until no bank is later than that.
# Then each bank that is earlier waits one cell more ahead of its own
# driver, round by round, and the top waits no more.
set insertion [view_insertion $::env(BANK_VIEWS)/llr_bank_SS.lib]
set block [ord::get_db_block]
set added 0
set top_done 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    lassign [clock_offsets $insertion] top banks
    set latest [tcl::mathfunc::max {*}[dict values $banks]]
    if {$round == 0} {
        dict for {bank arrival} $banks {
            utl::info FLW 984 [format "Clock balance before: %s registers at %.1f ps" $bank $arrival]
        }
    }
    utl::info FLW 981 [format "Clock balance round %d: top registers %.1f ps, banks %.1f to %.1f ps" \
                           $round $top [tcl::mathfunc::min {*}[dict values $banks]] $latest]
    set aim [expr {$top + $::env(CLOCK_BALANCE_TARGET)}]
    if {!$top_done && $latest > $aim + $::env(CLOCK_BALANCE_TOLERANCE)} {
        set loads {}
        foreach iterm [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getITerms] {
            if {[[$iterm getInst] getName] ne "clock_banks_root"} {
                lappend loads $iterm
            }
        }
        delay_cell $loads
        incr added
        continue
    }
    set top_done 1
    set early {}
    dict for {bank arrival} $banks {
        if {$arrival < $aim - $::env(CLOCK_BALANCE_TOLERANCE)} {
            lappend early $bank
        }
    }
    if {![llength $early]} {
        break
    }
    foreach bank $early {
        delay_cell [list [$block findITerm clock_bank_$bank/A]]
        incr added
    }
}
dict for {bank arrival} $banks {
    utl::info FLW 983 [format "Clock balance: %s registers %+.1f ps from the top's" $bank [expr {$arrival - $top}]]
}
utl::info FLW 982 "Clock balance: $added delay cells added"
