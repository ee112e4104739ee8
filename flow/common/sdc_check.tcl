# A hand-off SDC read in a plain timer session with the level's netlist and Liberty

source $::env(LEVEL_SETTINGS)
set sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set name [file tail $sdc]

# The file must stand alone, so it may neither source a script nor name a file by its path.
# This is checked on the text before the timer reads it.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set faults {}
set number 0
foreach line $lines {
    incr number
    if {[string index [string trimleft $line] 0] eq "#"} continue
    if {[regexp {(?:^|[\[;\{])\s*source\s} $line]} {
        lappend faults "line $number sources a script: [string trim $line]"
    } elseif {[regexp {(?:^|[\s\[\{"])/[A-Za-z]} $line]} {
        lappend faults "line $number names a file: [string trim $line]"
    }
}
if {[llength $faults]} {
    puts "handoff: $name: [join $faults "\nhandoff: $name: "]"
    error "handoff: $name is not self-contained"
}

# Any warning or error while reading fails, as in the flow
proc read_cleanly {command} {
    set status [with_output_to_variable text [list catch $command ::message]]
    puts -nonewline $text
    set faults [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    if {$status} {
        lappend faults $::message
    }
    if {[llength $faults]} {
        error "handoff: $::name: [llength $faults] warnings or errors at '$command', the first: [lindex $faults 0]"
    }
}

# Libraries of every corner, netlist and constraints
set corners [dict keys $corner_libs]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_cleanly [list read_liberty -corner $corner $lib]
    }
}
read_cleanly [list read_verilog $netlist]
read_cleanly [list link_design $design]
read_cleanly [list read_sdc $sdc]
if {![llength [all_clocks]]} {
    error "handoff: $name defines no clock"
}
puts "handoff: $name reads cleanly with [file tail $netlist] at [join $corners {, }], clocks\
    [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
