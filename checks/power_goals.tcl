# Power of each level in each mode against its goal, from the summary of make power
#
# Usage: tclsh checks/power_goals.tcl SUMMARY TILE_INSTANCES MODE LEVEL GOAL_MW ...

set goals [lassign $argv summary instances]
if {[llength $goals] == 0 || [llength $goals] % 3} {
    puts "FAIL  goals  not given as mode, level and goal: $goals"
    exit 1
}

# Totals by mode and level. A section whose total is missing, repeated or not a number, or a tile
# mean over another count of instances, has no figure and fails with its reason.
set figures [dict create]
set faults [dict create]
set readable [expr {![catch {open $summary} channel]}]
if {$readable} {
    set mode ""
    set level ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^mode (\S+), clk ([0-9.]+) ns$} $line -> mode]} {
            set level ""
        } elseif {[regexp {^scatter_tile, mean of ([0-9]+) instances} $line -> count]} {
            set level scatter_tile
            if {$count != $instances} {
                dict set faults [list $mode $level] "mean of $count instances, not $instances"
            }
        } elseif {[regexp {^([a-z][a-z0-9_]*)$} $line -> top]} {
            set level $top
        } elseif {[string match "total *" $line]} {
            set key [list $mode $level]
            if {$mode eq "" || $level eq ""} {
                dict set faults $key "total outside a section: $line"
            } elseif {![regexp {^total +total +([0-9]+\.[0-9]+) mW$} $line -> value]} {
                dict set faults $key "unread total: $line"
            } elseif {[dict exists $figures $key]} {
                dict set faults $key "second total"
            } else {
                dict set figures $key $value
            }
        }
    }
    close $channel
} else {
    puts "FAIL  summary  cannot read $summary"
}

set met 0
foreach {mode level goal} $goals {
    set key [list $mode $level]
    if {![string is double -strict $goal]} {
        puts [format "FAIL  %-9s %-16s goal not a number: %s" $mode $level $goal]
        continue
    }
    if {[dict exists $faults $key]} {
        set shown "no figure ([dict get $faults $key])"
        set verdict FAIL
    } elseif {![dict exists $figures $key]} {
        set shown "no figure"
        set verdict FAIL
    } else {
        set value [dict get $figures $key]
        set shown [format "%8.3f mW" $value]
        set verdict [expr {$value <= $goal ? "PASS" : "FAIL"}]
    }
    puts [format "%s  %-9s %-16s %s  goal %.1f mW" $verdict $mode $level $shown $goal]
    if {$verdict eq "PASS"} {
        incr met
    }
}
set count [expr {[llength $goals] / 3}]
puts "power goals: $met of $count met"
exit [expr {$readable && $met == $count ? 0 : 1}]
