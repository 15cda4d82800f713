# ==============================================================================
# hold_classes.tcl - hold buffers of a routed level by path class
# ==============================================================================

set level        $::env(HOLD_LEVEL)
set name_pattern {^hold[0-9]+$}

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

proc hold_buffer_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::name_pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Names of an earlier stage
# ------------------------------------------------------------------------------

# One session holds one database, so each earlier stage is listed in a
# session of its own and the class run compares the names.
if {[info exists ::env(HOLD_NAMES)]} {
    if {![file readable $::env(HOLD_DB)]} {
        fail "$level: no database $::env(HOLD_DB)"
    }
    read_db $::env(HOLD_DB)
    set file [open $::env(HOLD_NAMES) w]
    puts $file [join [hold_buffer_names] \n]
    close $file
    exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set stages $::env(HOLD_STAGES)
set report $::env(HOLD_REPORT)
foreach path [concat $::env(HOLD_LIBS) $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_SPEF) [dict values $stages]] {
    if {![file readable $path]} {
        fail "$level: missing input $path"
    }
}

source [file join [file dirname [info script]] routed_session.tcl]
routed_session $level $::env(HOLD_LIBS) $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_SDC)

# ------------------------------------------------------------------------------
# Hold buffers and the stage that added them
# ------------------------------------------------------------------------------

set buffers [hold_buffer_names]
if {![llength $buffers]} {
    fail "$level: no instance matches $name_pattern"
}

# Spare cells, buffers among them, are counted apart and never as hold or
# repair buffers
set spares {}
set spare_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        if {[lsearch -exact $buffers [$inst getName]] >= 0} {
            fail "$level: spare [$inst getName] is named as a hold buffer"
        }
        lappend spares [$inst getName]
        if {[get_property [get_cells [$inst getName]] is_buffer]} {
            incr spare_buffers
        }
    }
}
foreach name $buffers {
    if {![get_property [get_cells $name] is_buffer]} {
        fail "$level: $name ([get_property [get_cells $name] ref_name]) is not a buffer"
    }
}

set kinds [concat [dict keys $stages] eco]
set first_stage {}
set removed {}
dict for {stage path} $stages {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    dict set removed $stage 0
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
    }
}
foreach name $buffers {
    dict set present $name 1
}
dict for {name stage} $first_stage {
    if {![dict exists $present $name]} {
        dict incr removed $stage
    }
}

# ------------------------------------------------------------------------------
# Path class of each buffer
# ------------------------------------------------------------------------------

set classes {port_inputs top_to_bank bank_to_top inside_level scan_shift other}
set bank_cells [lmap cell [get_cells -quiet * -filter "ref_name == llr_bank"] { get_full_name $cell }]

proc split_pin {name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        return [list $instance $pin]
    }
    return [list "" $name]
}

# Clock pin of the instance that launches a path
proc clock_pin {instance} {
    global launch_pin
    if {![info exists launch_pin($instance)]} {
        set launch_pin($instance) ""
        foreach pin [get_pins -quiet -of_objects [get_cells $instance]] {
            if {[get_property $pin is_register_clock]} {
                set launch_pin($instance) $pin
                break
            }
        }
    }
    return $launch_pin($instance)
}

proc path_class {start end} {
    lassign [split_pin [get_full_name $start]] start_cell start_pin
    lassign [split_pin [get_full_name $end]] end_cell end_pin
    if {$end_pin eq "SI" || [regexp {^scan_(in|out)} $start_pin] || [regexp {^scan_(in|out)} $end_pin]} {
        return scan_shift
    }
    if {[get_property $start is_port]} {
        return port_inputs
    }
    if {$end_cell in $::bank_cells} {
        return top_to_bank
    }
    if {$start_cell in $::bank_cells} {
        return bank_to_top
    }
    if {$end_cell ne "" && ![get_property $end is_port]} {
        return inside_level
    }
    return other
}

# The bank's own tree, which its view holds in the arcs at its pins, as the
# view's earliest or latest register latency at the slew of the clock pin
proc view_tree {side slew} {
    global view_table
    if {![info exists view_table($side)]} {
        set path [lsearch -inline -glob $::env(HOLD_LIBS) */llr_bank_*.lib]
        if {$path eq ""} {
            fail "$::level: no view of llr_bank among the libraries"
        }
        set file [open $path]
        set text [read $file]
        close $file
        set table [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $table $text -> template values]} {
            fail "$::level: no ${side}_clock_tree_path in $path"
        }
        set axis [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $axis $text -> index]} {
            fail "$::level: no index of $template in $path"
        }
        set view_table($side) [list [split $index ,] [split $values ,]]
    }
    lassign $view_table($side) index values
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set count [dict create]
set worst [dict create]
set unexplained {}
foreach name $buffers {
    set kind [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "eco"}]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        dict incr count other,$kind
        lappend unexplained $name
        continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class [path_class $start $end]
    dict incr count $class,$kind

    # Worst path of each endpoint in the class
    set key $class,[get_full_name $end]
    set slack [get_property $path slack]
    if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} {
        continue
    }
    set start_cell [lindex [split_pin [get_full_name $start]] 0]
    if {[get_property $start is_port]} {
        set launch [get_property [lindex [get_property $path points] 0] arrival]
    } else {
        set pin [clock_pin $start_cell]
        set launch [expr {$pin eq "" ? "" : [get_property $pin arrival_min_rise]}]
        if {$launch ne "" && $start_cell in $bank_cells} {
            set launch [expr {$launch + [view_tree min [get_property $pin slew_min_rise]]}]
        }
    }
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture [expr {$capture_pin eq "" ? "" : [get_property $capture_pin arrival_max_rise]}]
    if {$capture ne "" && [lindex [split_pin [get_full_name $capture_pin]] 0] in $bank_cells} {
        set capture [expr {$capture + [view_tree max [get_property $capture_pin slew_max_rise]]}]
    }
    dict set worst $key [list $slack $launch $capture $output $end \
                             "[get_full_name $start] -> [get_full_name $end]"]
}

# ------------------------------------------------------------------------------
# Slack without derates
# ------------------------------------------------------------------------------

unset_timing_derate
dict for {key entry} $worst {
    lassign $entry slack launch capture output end
    set path [lindex [find_timing_paths -through $output -to $end -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        fail "$level: no path through [get_full_name $output] to [get_full_name $end] without derates"
    }
    dict lappend worst $key [get_property $path slack]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc statistics {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return [list "" "" ""]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc figures {values} {
    join [lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }] /
}

set file [open $report w]
puts $file "Hold buffers of $level by the class of their worst hold path"
puts $file "Database $::env(HOLD_DB), parasitics $::env(HOLD_SPEF)"
puts $file "Constraints $::env(HOLD_SDC), clocks propagated, libraries:"
foreach library $::env(HOLD_LIBS) {
    puts $file "  $library"
}
puts $file ""
puts $file "A buffer counts in the stage that first holds its name (ECO: none of them)."
puts $file ""
puts $file [format "%-14s %8s %s %10s" class buffers [join [lmap kind $kinds { format %11s $kind }] ""] endpoints]
set total 0
foreach class $classes {
    set row 0
    set columns {}
    foreach kind $kinds {
        set value [expr {[dict exists $count $class,$kind] ? [dict get $count $class,$kind] : 0}]
        incr row $value
        lappend columns [format %11d $value]
    }
    incr total $row
    set endpoints [llength [lsearch -all [dict keys $worst] $class,*]]
    puts $file [format "%-14s %8d %s %10d" $class $row [join $columns ""] $endpoints]
}
set columns [lmap kind $kinds {
    format %11d [tcl::mathop::+ 0 {*}[lmap class $classes {
        expr {[dict exists $count $class,$kind] ? [dict get $count $class,$kind] : 0}
    }]]
}]
puts $file [format "%-14s %8d %s" total $total [join $columns ""]]
puts $file [format "%-14s %8s %s" "removed later" "" [join [lmap kind $kinds {
    format %11s [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : "-"}]
}] ""]]
if {$total != [llength $buffers]} {
    fail "$level: $total buffers classified of [llength $buffers]"
}
puts $file ""
puts $file "Spare and tie cells, not counted above: [llength $spares], $spare_buffers of them buffers"

puts $file ""
puts $file "Clock and slack at the endpoints of each class, in ps, as mean/min/max."
puts $file "Launch is the early clock arrival at the launching clock pin (for a port, the"
puts $file "arrival at the port); capture is the late arrival at the capturing clock pin."
puts $file "At a bank's clock pin the view's earliest (launch) or latest (capture) tree"
puts $file "latency inside the bank is added. Skew is capture minus launch. The derate"
puts $file "column is the mean slack that the derates take."
puts $file ""
puts $file [format "%-14s %-20s %-20s %-20s %-18s %-18s %8s" class launch capture skew slack "slack no derate" derate]
set examples {}
foreach class $classes {
    set launches {}
    set captures {}
    set skews {}
    set slacks {}
    set plain {}
    set labels {}
    foreach key [lsearch -all -inline [dict keys $worst] $class,*] {
        lassign [dict get $worst $key] slack launch capture output end label nominal
        lappend launches $launch
        lappend captures $capture
        lappend skews [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
        lappend slacks $slack
        lappend plain $nominal
        lappend labels $label
    }
    if {![llength $slacks]} {
        puts $file [format "%-14s %s" $class "no endpoint"]
        continue
    }
    set cost [expr {([tcl::mathop::+ {*}$plain] - [tcl::mathop::+ {*}$slacks]) / [llength $slacks]}]
    set index [lsearch -exact -real $slacks [tcl::mathfunc::min {*}$slacks]]
    lappend examples [format "%-14s %8.1f  %s" $class [lindex $slacks $index] [lindex $labels $index]]
    puts $file [format "%-14s %-20s %-20s %-20s %-18s %-18s %8.1f" $class \
                    [figures [statistics $launches]] [figures [statistics $captures]] \
                    [figures [statistics $skews]] [figures [lrange [statistics $slacks] 0 1]] \
                    [figures [lrange [statistics $plain] 0 1]] $cost]
}
puts $file ""
puts $file "Worst hold path of each class through a hold buffer, slack in ps"
puts $file [join $examples \n]
if {[llength $unexplained]} {
    puts $file ""
    puts $file "[llength $unexplained] buffers lie on no constrained hold path, counted as other: [lrange $unexplained 0 9]"
}
close $file

set file [open $report]
puts [read $file]
close $file
