# Global routing's end state, from a level's global route log: the edges over the adjusted
# capacity that the router reports after its last pass, none allowed.
# Arguments: the level's name and its stage log.

lassign $argv level log
if {![file readable $log]} {
    puts "FAIL  $level: no global route log $log"
    exit 1
}
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

# The router reports what is left over after each global route and after each incremental pass
# that reroutes (GRT-0752); a pass that leaves nothing over says nothing more.
set routed 0
set left ""
foreach line $lines {
    if {[string match {*GRT-9038*Overflow of the first routes*} $line]} {
        set routed 1
        set left ""
    } elseif {[string match {*GRT-0752*} $line]} {
        set left ""
    } elseif {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> edges tracks]} {
        set left [list $edges $tracks]
    }
}
if {!$routed} {
    puts "FAIL  $level: $log holds no global route"
    exit 1
}
if {$left ne ""} {
    lassign $left edges tracks
    puts "FAIL  $level: global routing ended with $edges gcell edges over the adjusted capacity by $tracks tracks"
    exit 1
}
puts "PASS  $level: global routing ended with no edge over the adjusted capacity"
