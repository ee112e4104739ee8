# Prints the RTL files (or with -inc the include folders, with -defines the defines) that a design
# file lists, one a line
package require json

set key files
if {[lindex $argv 0] in {-inc -defines}} {
    set key [string range [lindex $argv 0] 1 end]
    set argv [lrange $argv 1 end]
}
set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel

if {[dict exists $design $key] && [dict get $design $key] ne "null"} {
    foreach file [dict get $design $key] {
        puts $file
    }
}
