# ==============================================================================
# handoff_sdc.tcl - hand-off constraints with the reference register resolved
# ==============================================================================

# The project's constraints count port delays from the mean clock arrival at
# the registers, through a procedure of the sign-off installation that picks
# the register nearest that mean. A chip team has no such file, so the
# hand-off copy names the register that the procedure picks on the routed
# tree at SS, TT and FF together, in the session of the copy's own mode.
# Constraints sourced from the same folder are written in place. The
# constraints run in the global scope, so this script keeps its own names in
# a namespace.

namespace eval handoff {
    variable level   $::env(HANDOFF_LEVEL)
    variable corners {SS TT FF}
}

proc handoff::fail {text} {
    puts "FAIL  $text"
    exit 1
}

proc handoff::read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Routed level at every corner
# ------------------------------------------------------------------------------

set handoff::inputs [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_MODE_SDC) {*}$::env(HANDOFF_SOURCES)]
foreach handoff::corner $handoff::corners {
    lappend handoff::inputs {*}$::env(HANDOFF_LIBS_$handoff::corner) $::env(HANDOFF_SPEF_$handoff::corner)
}
foreach handoff::path $handoff::inputs {
    if {![file readable $handoff::path]} {
        handoff::fail "$handoff::level: missing input $handoff::path"
    }
}

define_corners {*}$handoff::corners
foreach handoff::corner $handoff::corners {
    foreach handoff::library $::env(HANDOFF_LIBS_$handoff::corner) {
        read_liberty -corner $handoff::corner $handoff::library
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $handoff::level
foreach handoff::corner $handoff::corners {
    read_spef -corner $handoff::corner $::env(HANDOFF_SPEF_$handoff::corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reference register
# ------------------------------------------------------------------------------

set handoff::words [at_mean_arrival clk]
if {[llength $handoff::words] != 4 || [lindex $handoff::words 2] ne "-reference_pin"} {
    handoff::fail "$handoff::level: no reference register on the built tree ($handoff::words)"
}
set handoff::reference [get_full_name [lindex $handoff::words 3]]
puts "NOTE  $handoff::level: reference register clock pin $handoff::reference"

# ------------------------------------------------------------------------------
# Hand-off copies
# ------------------------------------------------------------------------------

# The lines of a constraints file with the helper resolved and the files that
# it sources from its own folder written in place
proc handoff::resolve {path} {
    variable reference
    set lines [split [string trimright [read_text $path] \n] \n]
    set folder_source {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
    set resolved {}
    set helpers 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^source .*/signoff/sdc\.tcl$} $line]} {
            if {[lindex $lines $index+1] ne {set outside [at_mean_arrival clk]}} {
                fail "$path: the helper is sourced, but the next line does not set outside from it"
            }
            lappend resolved \
                "# Port delays count from the clock arrival at the register below, the one" \
                "# nearest the mean register arrival of the routed tree at SS, TT and FF" \
                "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]"
            incr index
            incr helpers
        } elseif {[regexp $folder_source $line -> name]} {
            lappend resolved "# From $name"
            lappend resolved {*}[lrange [resolve [file join [file dirname $path] $name]] 4 end]
        } elseif {[regexp {^source } $line] || [string match *at_mean_arrival* $line]} {
            fail "$path: line [expr {$index + 1}] is not understood: $line"
        } else {
            lappend resolved $line
        }
    }
    if {$helpers > 1} {
        fail "$path: the helper is sourced $helpers times"
    }
    return $resolved
}

foreach handoff::source $::env(HANDOFF_SOURCES) handoff::output $::env(HANDOFF_OUTPUTS) {
    set handoff::lines [handoff::resolve $handoff::source]
    set handoff::banner [lsearch -exact -start 1 $handoff::lines [lindex $handoff::lines 0]]
    if {$handoff::banner < 0} {
        handoff::fail "$handoff::source: no banner"
    }
    set handoff::lines [linsert $handoff::lines [expr {$handoff::banner + 1}] "" \
        "# Written by scripts/handoff_sdc.tcl from [file tail $handoff::source] and the" \
        "# routed layout, with the reference register resolved"]
    file mkdir [file dirname $handoff::output]
    set handoff::channel [open $handoff::output w]
    puts $handoff::channel [join $handoff::lines \n]
    close $handoff::channel
    puts "PASS  $handoff::level: wrote $handoff::output"
}
