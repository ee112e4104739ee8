# Writes FOLDER/manifest.txt of LEVEL's hand-off (of the RELEASE named, if any): each file's content,
# size and SHA-256, and the commit. A derivative level names its files after its MODULE. The
# level's DEFINES give the scene tables' depth, 256 words unless SCENE_TABLE_WORDS sets it.

lassign $argv level folder release module defines
if {$module eq ""} {
    set module $level
}
set table_words 256
foreach define $defines {
    regexp {^SCENE_TABLE_WORDS=(\d+)$} $define -> table_words
}
set manifest $folder/manifest.txt

# Contents, by the file's name
proc content {level name} {
    switch -regexp -matchvar match -- $name [list \
        "^$level\\.gds\$"                 { return "layout" } \
        "^$level\\.lef\$"                 { return "abstract" } \
        "^${level}_(\\w+)\\.lib\$"         { return "timing model, [lindex $match 1] corner" } \
        "^$level\\.v\$"                   { return "netlist" } \
        "^${level}_supplies\\.v\$"         { return "netlist with supply pins" } \
        "^${level}_(\\w+)\\.spef\$"        { return "parasitics, [lindex $match 1] corner" } \
        "^${level}_(\\w+)\\.sdc\$"         { return "constraints, [lindex $match 1] mode" } \
    ]
    error "manifest: $name in $::folder is no hand-off file of $level"
}

# Commit, and the tracked files that differ from it
set commit [exec git rev-parse HEAD]
set changed {}
foreach line [split [exec git status --porcelain --untracked-files=no] \n] {
    if {$line ne ""} {
        lappend changed [string range $line 3 end]
    }
}

# tcllib's SHA-256 runs in plain Tcl here at about 0.4 MB/s, so the sums come from coreutils
set files [lsort [lmap path [glob -nocomplain -directory $folder -type f *] {
    expr {[file tail $path] eq "manifest.txt" ? [continue] : $path}
}]]
if {![llength $files]} {
    error "manifest: $folder holds no files"
}
set sums [dict create]
foreach line [split [exec sha256sum {*}$files] \n] {
    dict set sums [lindex $line 1] [lindex $line 0]
}

set channel [open $manifest.new w]
set title [expr {$module eq $level ? "Hand-off of $level" : "Hand-off of $level, module $module"}]
puts $channel [expr {$release eq "" ? $title : "$title, $release"}]
if {$level ne "scatter_tile"} {
    puts $channel "Scene tables of $table_words words, table window 0x800 to [format 0x%03X [expr {0x800 + 8 * $table_words - 1}]]"
}
if {[llength $changed]} {
    puts $channel "Built from commit $commit with uncommitted changes to:"
    foreach path $changed {
        puts $channel "    $path"
    }
} else {
    puts $channel "Built from commit $commit"
}
puts $channel ""
puts $channel [format "%-36s %-30s %12s  %s" File Content Bytes SHA-256]
foreach path $files {
    set name [file tail $path]
    puts $channel [format "%-36s %-30s %12d  %s" $name [content $module $name] [file size $path] [dict get $sums $path]]
}
close $channel
file rename -force $manifest.new $manifest
puts "handoff: wrote $manifest, [llength $files] files"
