# Copy of a power summary for the goal check's planted faults. Every level's total is first set to
# its goal, then the fault changes one of them: at_goal leaves them there, above_goal:MODE:LEVEL
# raises one by 1 uW, no_figure:MODE:LEVEL removes one, unread:MODE:LEVEL writes it as n/a, and
# no_summary writes no file at all.
#
# Usage: tclsh checks/power_goals_fault.tcl SUMMARY COPY FAULT MODE LEVEL GOAL_MW ...

set goals [lassign $argv summary copy fault]
lassign [split $fault :] name fault_mode fault_level
file delete $copy
if {$name eq "no_summary"} {
    exit 0
}
if {$name ni {at_goal above_goal no_figure unread}} {
    error "power goals fault: unknown fault $fault"
}

set channel [open $summary]
set lines [split [read $channel] \n]
close $channel

set out {}
set mode ""
set level ""
set planted 0
foreach line $lines {
    if {[regexp {^mode (\S+),} $line -> mode]} {
        set level ""
    } elseif {[string match "scatter_tile, mean of *" $line]} {
        set level scatter_tile
    } elseif {[regexp {^([a-z][a-z0-9_]*)$} $line -> top]} {
        set level $top
    } elseif {[regexp {^(total +total +)[0-9.]+ mW$} $line -> head]} {
        set index [lsearch -exact [lmap {goal_mode goal_level goal} $goals { list $goal_mode $goal_level }] [list $mode $level]]
        if {$index < 0} {
            error "power goals fault: no goal for $mode $level"
        }
        set value [lindex $goals [expr {$index * 3 + 2}]]
        if {$mode eq $fault_mode && $level eq $fault_level} {
            incr planted
            if {$name eq "no_figure"} continue
            if {$name eq "unread"} {
                lappend out "${head}n/a mW"
                continue
            }
            set value [expr {$value + 0.001}]
        }
        set line [format "%s%.3f mW" $head $value]
    }
    lappend out $line
}
if {$name ne "at_goal" && $planted != 1} {
    error "power goals fault: $fault_mode $fault_level has no total in $summary"
}

set channel [open $copy w]
puts -nonewline $channel [join $out \n]
close $channel
