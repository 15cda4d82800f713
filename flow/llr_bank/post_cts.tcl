# ==============================================================================
# post_cts.tcl - memory clock branches, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# As at every level, the constraints are read again with the tree built, so
# that port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Arrival of the rising clock at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

# Clock pin of the macro behind a memory gate
proc macro_clock_pin {gate_name} {
    set output [get_nets -of_objects [get_pins -of_objects [get_cells $gate_name] -filter "name == GCLK"]]
    get_pins -of_objects $output -filter "direction == input"
}

# A branch is a chain of buffers from a tap of the tree to a memory gate, one
# buffer every `reach` um on the straight line between them. The first
# stands at the tap's driver, so the tap takes one input pin. The far
# memories lie some 160 um from the clock pin, and a single buffer drove
# that wire with a slew of 110 ps at SS.
proc build_branch {name tap_net from gate cell reach} {
    set block [ord::get_db_block]
    lassign $from x0 y0
    lassign [$gate getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set count  [expr {max(1, int(ceil($length / $reach)))}]
    set cells {}
    set input $tap_net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_$step"]
        set net    [odb::dbNet_create $block "${name}_net_$step"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $step / double($count))}] \
                            [expr {int($y0 + ($y1 - $y0) * $step / double($count))}]
        $buffer setPlacementStatus PLACED
        lappend cells $buffer $net
        set input $net
    }
    [$gate findITerm CLK] connect $input
    return $cells
}

proc remove_branch {cells} {
    foreach {buffer net} $cells {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Memory branches
# ------------------------------------------------------------------------------

set branch_cell  BUFx12f_ASAP7_75t_L
set branch_reach 45.0

# Every net that a buffer of the tree drives is a tap. Each tap that comes
# before a memory's aim is tried, and the memory keeps the one that brings
# its clock pin nearest to the aim at SS. The root is the earliest tap, so
# the memories farthest from it end short of the aim.
# The memory gates stay under the root gate, so a tap must lie behind it.
proc behind_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $::root_gate} {
            return 1
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set taps {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![behind_root $net]} {
        continue
    }
    set cell [get_cells [[$driver getInst] getName]]
    if {![string match BUF* [get_property $cell ref_name]] && [$driver getInst] ne [$block findInst $::root_gate]} {
        continue
    }
    set arrival [clock_arrival [get_pins -of_objects $cell -filter "direction == output"] slow]
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $arrival [list $x $y]]
}

set aim [expr {[mean_clock_arrival clk slow] - $::memory_lead}]
set index 0
foreach gate_name $::memory_gates {
    set gate      [$block findInst $gate_name]
    set macro_pin [macro_clock_pin $gate_name]
    set name      "clock_branch_$index"
    incr index

    set best ""
    set best_miss 1e9
    foreach tap $taps {
        lassign $tap tap_net tap_arrival from
        if {$tap_arrival >= $aim} {
            continue
        }
        set cells [build_branch $name $tap_net $from $gate $branch_cell $branch_reach]
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival $macro_pin slow] - $aim)}]
        remove_branch $cells
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $tap
        }
    }
    if {$best eq ""} {
        error "no tap of the tree comes before the aim of $gate_name ($aim ps)"
    }
    lassign $best tap_net tap_arrival from
    set cells [build_branch $name $tap_net $from $gate $branch_cell $branch_reach]
    utl::info FLW 991 [format "Memory branch %s: %d buffers from %s (%.1f ps), aim %.1f ps at SS" \
                           $gate_name [expr {[llength $cells] / 2}] [$tap_net getName] $tap_arrival $aim]
}

global_connect
detailed_placement
estimate_parasitics -placement

# Leads as built, at both corners
foreach gate_name $::memory_gates {
    set macro_pin [macro_clock_pin $gate_name]
    utl::info FLW 992 [format "Memory %s: lead %.1f ps at SS, %.1f ps at FF" \
                           [get_full_name [get_cells -of_objects $macro_pin]] \
                           [expr {[mean_clock_arrival clk slow] - [clock_arrival $macro_pin slow]}] \
                           [expr {[mean_clock_arrival clk fast] - [clock_arrival $macro_pin fast]}]]
}

# ------------------------------------------------------------------------------
# Ungated branch
# ------------------------------------------------------------------------------

# Delay cells ahead of the ungated branch bring its registers, those behind
# the port gates among them, to the mean arrival of the root's registers at
# SS plus CLOCK_UNGATED_TARGET, within the tolerance
proc branch_means {} {
    set ungated {}
    set gated {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
            || [string match $::env(SPARE_PREFIX)* [get_full_name $pin]]} {
            continue
        }
        set arrival [clock_arrival $pin slow]
        set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        set driver [[$net getFirstOutput] getInst]
        set upstream [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
        if {[$net getName] eq "clock_ungated_net" || [$upstream getName] eq "clock_ungated_net"} {
            lappend ungated $arrival
        } else {
            lappend gated $arrival
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] \
                 [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [llength $ungated]]
}

set added 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    lassign [branch_means] ungated gated count
    utl::info FLW 993 [format "Ungated branch round %d: %d registers at %.1f ps, the root's at %.1f ps" \
                           $round $count $ungated $gated]
    if {$ungated >= $gated + $::env(CLOCK_UNGATED_TARGET) - $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
    }
    set input [$block findITerm clock_ungated/A]
    set place [[$input getInst] getLocation]
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [get_pins clock_ungated/A]] \
        -location [list [expr {[lindex $place 0] / double($units)}] [expr {[lindex $place 1] / double($units)}]] \
        -buffer_name clock_delay -net_name clock_delay
    incr added
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 994 "Ungated branch: $added delay cells added"

# The port delays follow the finished tree
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_COMMON)/scan_reorder.tcl
source $::env(FLOW_COMMON)/scan_lockup.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is mended with the kit's delay cells, as at the top
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper
detailed_placement

# The functional constraints hold scan_en low, so the repairs leave its nets
# alone, while sign-off checks their slews (up to 354 ps against 320 at the
# test enables of bank-route-11). The nets are repaired with the case
# analysis lifted for the repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
