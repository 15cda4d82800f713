# ==============================================================================
# clock_tree.tcl - bank clock structure before the tree is built
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------

# Low-Vt buffers throughout. Most hold repair at FF pays for the 5% derates
# on the part of the tree that two registers do not share, which a faster
# tree shortens.
set_cts_config -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
               -root_buf BUFx24_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc place_at_center {inst iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------

# Every register but six sits behind one of the RTL's clock gates. Each gate
# stands at the centre of its registers, sized by their count, and the tree
# builder grows a tree behind it. Copies of each gate for every ten registers
# within 15 um (bank-route-13) ended the tree at the copies, but the clock
# then ran to 350 gates in idle and took the bank's idle power from 0.32 to
# 1.35 mW, 21% of the workload's against the limit of 15%.
set small_group      5
set small_gate       ICGx3_ASAP7_75t_L
set large_gate       ICGx5_ASAP7_75t_L
set memory_gate      ICGx8DC_ASAP7_75t_L

set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                           -filter "name == clk"]
set memory_gates [lmap pin $memory_clock_pins {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
                                              -filter "direction == output"]]
}]

# The root gate stands at the clock pin, so that the port's driver reaches
# it without a buffer and the tree is built behind it
set ::root_gate u_root_gate.u_icg

# Behind the root gate the copies cost no idle power, so each register gate
# is also copied for every CLOCK_GATE_FANOUT registers within
# CLOCK_GATE_REACH. The root's tree is built alone (tools/flow.mk), and a
# gate with more registers than it drives without buffers gave slews of
# 670 ps there (bank-route-18).
source $::env(FLOW_COMMON)/gate_copies.tcl
set reach [expr {round($::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron])}]

set register_gates 0
set copies 0
foreach gate_cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate_cell]
    if {$name in $memory_gates} {
        continue
    }
    set gate [$block findInst $name]
    if {$name ne $::root_gate} {
        incr copies [lindex [gate_copies $gate [$db findMaster $large_gate] $reach $::env(CLOCK_GATE_FANOUT)] 0]
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads  [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
    set master [expr {[llength $loads] <= $small_group ? $small_gate : $large_gate}]
    $gate swapMaster [$db findMaster $master]
    if {$name eq $::root_gate} {
        set pin_box [[$block findBTerm clk] getBBox]
        $gate setLocation [$pin_box xMin] [$pin_box yMax]
        $gate setPlacementStatus PLACED
    } else {
        place_at_center $gate $loads
    }
    incr register_gates
}
utl::info FLW 990 "Clock gates: $register_gates gates placed at their registers, $copies copies added"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# A memory needs its inputs held 50 ps past its clock edge, while the
# shortest paths from registers reach its pins some 55 ps after theirs at FF.
# The tree builder balanced the memories with the registers, and 53 such
# inputs needed hold buffers. Every memory gate therefore leaves the tree
# before it is built and is hung on it afterwards (post_cts.tcl), aimed
# 50 ps ahead of the mean register arrival at SS. Much more lead would eat
# the 130 ps of setup slack on the paths into the memories. The gate drives
# the macro's 25 fF clock pin alone and stands beside it.
set ::memory_lead  50.0
set ::memory_gates $memory_gates
foreach name $memory_gates pin $memory_clock_pins {
    set gate [$block findInst $name]
    set macro_pin [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk]
    $gate swapMaster [$db findMaster $memory_gate]
    place_at_center $gate [list $macro_pin]
    [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------------------
# Root and ungated branch
# ------------------------------------------------------------------------------

# The tree builder put two buffers ahead of the root gate, some 95 ps at SS.
# The pin therefore drives the root gate and one buffer for the port gates
# and the six ungated registers, the builder builds behind the root alone
# (clock_root_net, tools/flow.mk), and the small branch is balanced against
# it afterwards (post_cts.tcl).
set root_output [[[$block findInst $::root_gate] findITerm GCLK] getNet]
set root_net    [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$root_output getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
odb::dbNet_destroy $root_output

set clock_net [[$block findBTerm clk] getNet]
set pin_box   [[$block findBTerm clk] getBBox]
set ungated   [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clock_ungated]
set ungated_net [odb::dbNet_create $block clock_ungated_net]
$ungated_net setSigType CLOCK
[$ungated findITerm Y] connect $ungated_net
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $::root_gate} {
        $iterm disconnect
        $iterm connect $ungated_net
    }
}
[$ungated findITerm A] connect $clock_net
$ungated setLocation [$pin_box xMin] [$pin_box yMax]
$ungated setPlacementStatus PLACED

global_connect
detailed_placement
