# ==============================================================================
# scan_stitch.tcl - scan chains of a partition, stitched by location
# ==============================================================================

# The cells are split west to east into SCAN_CHAINS chains of equal length.
# Chain j runs from scan_in[j] up and down an even number of stripes and back
# to scan_out[j], both on the south edge.

source $::env(FLOW_COMMON)/scan_chains.tcl

# The enable reaches every scan cell and clock gate from one port buffer
scan_port_net scan_en

set chains $::env(SCAN_CHAINS)
set cells  [scan_cells]
set keyed  [lmap cell $cells { list [lindex [scan_center $cell] 0] [$cell getName] $cell }]
set cells  [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
set share  [expr {int(ceil(double([llength $cells]) / $chains))}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $cells [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set members [scan_guard_end [scan_serpentine $members $::env(SCAN_STRIPES)]]
    set last [scan_link $members [scan_port_net "scan_in\[$chain\]"]]
    scan_drive_port "scan_out\[$chain\]" $last
    utl::info FLW 930 "Scan chain $chain: [llength $members] cells, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

global_connect
