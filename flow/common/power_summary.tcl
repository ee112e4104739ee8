# Power breakdown of both levels in one mode: the tile as the mean of its instances, then the top
#
# Usage: tclsh flow/common/power_summary.tcl MODE PERIOD_NS TILE_REPORT... TOP_REPORT

lassign $argv mode period
set top_report [lindex $argv end]
set tile_reports [lrange $argv 2 end-1]

proc read_report {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set rows {}
    foreach line $lines {
        if {[regexp {^total ([0-9.]+) mW$} $line -> value]} {
            lappend rows [list total total $value {} {}]
        } elseif {[regexp {^own ([0-9.]+) mW$} $line -> value]} {
            lappend rows [list own own $value {} {}]
        } elseif {[regexp {^block (\S+) +([0-9.]+) mW$} $line -> name value]} {
            lappend rows [list block $name $value {} {}]
        } elseif {[regexp {^group (.+?) +([0-9.]+) mW$} $line -> name value]} {
            lappend rows [list group $name $value {} {}]
        } elseif {[regexp {^unit (.+?) +([0-9.]+) mW  clock pins +([0-9.]+) mW  gating (\S+)$} $line -> name value clock gating]} {
            lappend rows [list unit $name $value $clock $gating]
        } elseif {[regexp {^mode (\S+), clk ([0-9.]+) ns$} $line -> file_mode file_period]} {
            if {$file_mode ne $::mode || $file_period != $::period} {
                error "power summary: $file is of mode $file_mode at $file_period ns, not $::mode at $::period ns"
            }
            set moded 1
        } elseif {![string match "scope *" $line]} {
            error "power summary: $file: unread line: $line"
        }
    }
    if {[lsearch -index 0 $rows total] < 0} {
        error "power summary: $file has no total"
    }
    if {![info exists moded]} {
        error "power summary: $file names no mode"
    }
    return $rows
}

# Tile: mean of the instances, row by row
set count [llength $tile_reports]
set totals {}
set sums [dict create]
foreach file $tile_reports {
    foreach row [read_report $file] {
        lassign $row kind name value clock gating
        set key [list $kind $name]
        if {$kind eq "total"} {
            lappend totals [format %.3f $value]
        }
        foreach {field number} [list value $value clock $clock gating $gating] {
            if {$number eq "" || $number eq "-"} continue
            dict set sums $key $field [expr {[dict exists $sums $key $field] ? [dict get $sums $key $field] + $number : $number}]
        }
    }
}
puts "mode $mode, clk $period ns"
puts "scatter_tile, mean of $count instances (each: [join $totals {, }] mW)"
dict for {key fields} $sums {
    lassign $key kind name
    set line [format "%-6s %-26s %8.3f mW" $kind $name [expr {[dict get $fields value] / $count}]]
    if {[dict exists $fields clock]} {
        append line [format "  clock pins %7.3f mW" [expr {[dict get $fields clock] / $count}]]
    }
    if {[dict exists $fields gating]} {
        append line [format "  gating %.3f" [expr {[dict get $fields gating] / $count}]]
    }
    puts $line
}

puts ""
puts "scene_convolver"
foreach row [read_report $top_report] {
    lassign $row kind name value clock gating
    set line [format "%-6s %-26s %8.3f mW" $kind $name $value]
    if {$kind eq "unit"} {
        append line [format "  clock pins %7.3f mW  gating %s" $clock $gating]
    }
    puts $line
}
