# Equivalence of a level's layout netlist with its RTL, or of a copy that holds one wrong gate. In
# the release modes, the level's synthesized netlist against that of an earlier release, or a copy
# of it with one wrong gate.
package require json

set mode [lindex $argv 0]
if {$mode ni {check fault release release-fault}} {
    puts stderr "usage: tclsh tools/equiv.tcl check|fault|release|release-fault"
    exit 3
}
set against_release [string match release* $mode]
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set threads $::env(NUM_THREADS)

# eqcheck refuses paths through symbolic links, and build/ is one
proc real_path {path} {
    set path [file normalize $path]
    while {![catch {file type $path} type] && $type eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

proc fail {message} {
    puts "equiv: FAIL, $message"
    exit 1
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Runs a command into a log; returns its exit code, or fails if it could not start
proc run {log args} {
    if {![catch {exec {*}$args > $log 2>@1}]} {
        return 0
    }
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        return [lindex $::errorCode 2]
    }
    fail "[lindex $args 0] did not run: $::errorCode"
}

# Working folder with the inputs one folder below it, as eqcheck wants them
if {$against_release} {
    set netlist [real_path $build/synth.v]
    set release_netlist [real_path $::env(EQUIV_RELEASE_NETLIST)]
    set needed [list $netlist $release_netlist]
} else {
    set netlist [real_path $build/$::env(EQUIV_STAGE)_equiv.v]
    set stages [real_path $build/stages]
    set needed [list $netlist $stages/hints.lec]
}
foreach file $needed {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
set work $build/[dict get {check equiv fault equiv_fault release equiv_release release-fault equiv_release_fault} $mode]
file mkdir $work
set work [real_path $work]
set inputs $work/inputs
foreach result {inputs job.yaml report.json eqcheck.log eqcheck.out reference.log} {
    file delete -force $work/$result
}
file mkdir $inputs

# Hints: the inner stages of the synthesis run that made this netlist. The release modes compare two
# netlists register by register and need none.
if {$against_release} {
    file copy $release_netlist $inputs/release.v
} else {
    file copy $stages $inputs/stages
}

# Libraries of the slow corner, as synthesis read them
set libraries [lmap lib [dict get $corner_libs slow] { real_path $lib }]

# Design file: RTL, include folders, defines and clocks
set design_file [json::json2dict [read_file $::env(EQUIV_JSON)]]
set rtl [lmap file [dict get $design_file files] { real_path $file }]
set clocks [lmap clock [dict get $design_file clocks] { dict get $clock port }]

# Reference from the RTL, with the same libraries and black boxes as synthesis
set options [list --top $design --threads $threads -o $inputs/reference.v --findings $inputs/reference.findings]
foreach lib $libraries {
    lappend options --lib $lib
}
foreach folder [dict get $design_file inc] {
    lappend options -I [real_path $folder]
}
if {[dict exists $design_file defines]} {
    foreach define [dict get $design_file defines] {
        lappend options -D $define
    }
}
foreach box $synth_blackboxes {
    lappend options --blackbox $box
}
foreach port $::env(EQUIV_REMOVED_PORTS) {
    lappend options --remove-port $port
}
if {[run $work/reference.log gatesyn ref {*}$options {*}$rtl]} {
    puts [read_file $work/reference.log]
    fail "gatesyn ref could not write the reference"
}

# Candidate: the netlist, or for the fault a copy with one AND gate on a data path made an OR
if {$mode in {check release}} {
    file copy -force $netlist $inputs/netlist.v
} else {
    lassign $::env(EQUIV_FAULT) from to pattern
    set text [read_file $netlist]
    set found ""
    # Layout netlists indent an instance by one space, synthesized ones by two
    foreach {whole master name pins} [regexp -all -inline -indices "\n +($from) (\\S+) \\((\[^;\]*)\\);" $text] {
        foreach {pin net} [regexp -all -inline {\.[A-Z][A-Z0-9_]*\(([^()]*)\)} [string range $text {*}$pins]] {
            set net [string trim [string trimleft [string trim $net] \\]]
            if {[regexp {^\.(A|B)\(} $pin] && [string match $pattern $net]} {
                set found [string range $text {*}$name]
                set reads $net
                break
            }
        }
        if {$found ne ""} {
            set text [string replace $text {*}$master $to]
            break
        }
    }
    if {$found eq ""} {
        fail "no $from gate reads a net like $pattern"
    }
    write_file $inputs/netlist.v $text
    puts "equiv: fault in a copy of the netlist: $found ($from, reads $reads) written as $to"
}

# Job: mode strict with registers paired one to one and every clock of the design file. The scan
# enable is held off, so that the scan flip-flops act as the RTL's plain ones.
set golden [expr {$against_release ? "inputs/release.v" : "inputs/reference.v"}]
set job [list \
    "input_paths:" \
    "  - \['$golden', 'inputs/reference.v.boxes'\]" \
    "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]" \
    "verilog_design1_top: '$design'" \
    "verilog_design2_top: '$design'" \
    "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]" \
    "mode: strict" \
    "registers: paired" \
    "golden_x: free" \
    "controls: plain" \
    "coarse_cells: true" \
    "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]" \
    "threads: $threads" \
    "budget_wall_s: $::env(EQUIV_WALL_S)" \
    "budget_rss_gb: $::env(EQUIV_MEMORY_GB)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
if {!$against_release} {
    lappend job "hints: \['inputs/stages'\]"
}
if {[info exists scan_enable_port]} {
    lappend job "constants: {$scan_enable_port: 0}"
}
write_file $work/job.yaml "[join $job \n]\n"

# Proof
cd $work
set start [clock milliseconds]
set status [run eqcheck.out eqcheck --config job.yaml]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set output [read_file eqcheck.out]
set report {}
if {[file exists report.json]} {
    set report [json::json2dict [read_file report.json]]
}
set verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "none"}]

# Key lines of the run: eqcheck's verdict and diagnosis, the report's reasons and differences
proc key_lines {output report} {
    foreach line [split $output \n] {
        if {[regexp {(Verdict:|Found difference|diagnosis:|\[error\]|\[critical\])} $line]} {
            puts "  [regsub {^(\[[^]]*\] )+} $line {}]"
        }
    }
    if {[dict exists $report why] && [dict get $report why] ne ""} {
        puts "  why: [dict get $report why]"
    }
    if {[dict exists $report reasons]} {
        foreach reason [dict get $report reasons] {
            puts "  reason [dict get $reason code]: [dict get $reason detail]"
        }
    }
    if {[dict exists $report comparison differences]} {
        foreach difference [dict get $report comparison differences] {
            puts "  differs: golden [dict get $difference golden], candidate [dict get $difference candidate],\
                [dict get $difference frames] frames"
        }
    }
}

set where "see $work/eqcheck.log"
if {$mode eq "release"} {
    if {$status == 0 && $verdict eq "EQUIVALENT" && [dict get $report end] eq "pass"} {
        puts [format "equiv: PASS, synthesized netlist equal to %s in %.1f s, %d registers and clock gates paired" \
            $::env(EQUIV_RELEASE_NETLIST) $seconds [dict get $report registers paired]]
        foreach pair [dict get $report registers renamed] {
            puts "  renamed: [lindex $pair 0] is [lindex $pair 1]"
        }
        puts "  claim: [dict get $report claim]"
        exit 0
    }
    key_lines $output $report
    fail [format "eqcheck exit %d, verdict %s after %.1f s, %s" $status $verdict $seconds $where]
}
if {$mode eq "check"} {
    if {$status == 0 && $verdict eq "EQUIVALENT" && [dict get $report end] eq "pass"} {
        puts [format "equiv: PASS, %s netlist equal to the RTL in %.1f s, %d registers and clock gates paired" \
            $::env(EQUIV_STAGE) $seconds [dict get $report registers paired]]
        puts "  claim: [dict get $report claim]"
        exit 0
    }
    key_lines $output $report
    foreach finding [regexp -all -inline -line {^(?:x|z|undriven|full_case|parallel_case)\s.*$} \
        [read_file $inputs/reference.findings]] {
        puts "  reference finding: $finding"
    }
    fail [format "eqcheck exit %d, verdict %s after %.1f s, %s" $status $verdict $seconds $where]
}

# The fault counts as found on "not equivalent", and on "no answer", which a real fault can end in
if {$status in {1 2} && $verdict ne "EQUIVALENT"} {
    key_lines $output $report
    puts [format "equiv: PASS, the changed netlist fails with exit %d (%s) after %.1f s" $status $verdict $seconds]
    puts "equiv fault: caught"
    exit 0
}
key_lines $output $report
fail [format "the changed netlist gave exit %d, verdict %s after %.1f s, %s" $status $verdict $seconds $where]
