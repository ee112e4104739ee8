# The flow's own slack after fill, at the kit's current standard-cell Liberty
# Sign-off reads the platform's older Liberty. The flow's last timing report must also show no
# negative setup or hold slack, so that neither library alone carries the margin.

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh checks/flow_slack.tcl TIMING_REPORT..."
    exit 2
}
set failures 0

foreach report $argv {
    if {![file readable $report]} {
        puts "FAIL  $report: no report"
        incr failures
        continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {kind name} {max setup min hold} {
        if {![regexp -line "^worst slack $kind (\[-+0-9.eE\]+)\$" $text -> slack] || ![string is double -strict $slack]} {
            puts "FAIL  $report: no worst $name slack"
            incr failures
            continue
        }
        if {$slack < 0} {
            puts [format "FAIL  %s: %s slack %.3f ns" $report $name $slack]
            incr failures
        } else {
            puts [format "PASS  %s: %s slack %.3f ns" $report $name $slack]
        }
    }
}
exit [expr {$failures ? 1 : 0}]
