# A level's timing views held to its extracted layout, arc by arc

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set out $::env(CHECK_OUT)
set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set condition $::env(MODEL_CHECK_CONDITION)
set arcs_file $out/${design}_${corner}_$condition.arcs
file mkdir $out

# Conditions: ideal inputs, as the views are written, a buffer on every input, as the
# level's SDC has it, which brings the slew axes of the tables into play, and ideal inputs with
# every output loaded as the level above loads it, which brings in the load axes
switch $condition {
    views   { set ::sdc_without_drivers 1 }
    drivers { set ::sdc_without_drivers 0 }
    loads   { set ::sdc_without_drivers 1 }
    default { error "model check: unknown condition $condition" }
}
set ::clock_tree_built 1

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# Extracted level (for the top, with the Liberty of its blocks and macros), or one instance of
# its view in a harness with the same ports
if {$side eq "extracted"} {
    read_verilog $build/handoff/$design.v
    link_design $design
} elseif {$side eq "liberty"} {
    set view $build/views/${design}_$corner.lib

    # A planted fault: one table of a copy of the view moved by 100 ps, or by a given shift in
    # one column alone (along the second index, the load of an output's delay table)
    if {[info exists ::env(MODEL_CHECK_FAULT)]} {
        lassign $::env(MODEL_CHECK_FAULT) fault_pin fault_type fault_table fault_column fault_shift
        if {$fault_shift eq ""} {
            set fault_shift 0.1
        }
        set channel [open $view]
        set text [read $channel]
        close $channel
        set at [string first "pin(\"$fault_pin\")" $text]
        if {$at >= 0} {
            set at [string first "timing_type : $fault_type;" $text $at]
        }
        if {$at >= 0} {
            set at [string first "$fault_table\(" $text $at]
        }
        if {$at < 0 || ![regexp -start $at -indices {values\(([^;]*)\);} $text -> span]} {
            error "model check: the view has no $fault_table table of $fault_type at $fault_pin"
        }
        set rows {}
        foreach {- row} [regexp -all -inline {"([^"]*)"} [string range $text {*}$span]] {
            set entries [split $row ,]
            if {$fault_column ne "" && $fault_column >= [llength $entries]} {
                error "model check: the $fault_table table at $fault_pin has no column $fault_column"
            }
            set index 0
            lappend rows [join [lmap entry $entries {
                set entry [string trim $entry]
                if {$fault_column eq "" || $index == $fault_column} {
                    set entry [format %.6g [expr {$entry + $fault_shift}]]
                }
                incr index
                set entry
            }] ,]
        }
        set text [string replace $text {*}$span "\"[join $rows "\", \""]\""]
        set view $out/${design}_${corner}_fault.lib
        set channel [open $view w]
        puts -nonewline $channel $text
        close $channel
        puts "model check: fault planted in $view, $fault_table of $fault_type at $fault_pin\
            [expr {$fault_column eq "" ? "" : "column $fault_column "}]moved by $fault_shift ns"
    }
    read_liberty $view

    set cell [lindex [get_lib_cells */$design] 0]
    set ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        set name [get_name $pin]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict lappend ports $name $bit
        dict set directions $name [get_property $pin direction]
    }
    set declarations {}
    set connections {}
    dict for {name bits} $ports {
        set range ""
        if {[lindex $bits 0] ne ""} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "  [dict get $directions $name] $range$name"
        lappend connections "    .$name\($name\)"
    }
    set harness ${design}_harness
    set channel [open $out/$harness.v w]
    puts $channel "module $harness (\n[join $declarations ",\n"]\n);\n  $design u_view (\n[join $connections ",\n"]\n  );\nendmodule"
    close $channel
    read_verilog $out/$harness.v
    link_design $harness
} else {
    error "model check: unknown side $side"
}

# Constraints as sign-off reads them; the parasitics come after them, so that the loads
# that the SDC sets reach the reduced nets
read_sdc $sdc_func
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Loads of the level above, one line an output: name and load in pF first
if {$condition eq "loads"} {
    set loads_file $::env(MODEL_CHECK_LOADS)
    set channel [open $loads_file]
    set loaded {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name load
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_property $port direction] ne "output" || ![string is double -strict $load]} {
            error "model check: unparsed load in $loads_file: $line"
        }
        set_load $load $port
        lappend loaded $name
    }
    close $channel
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $loaded} {
            error "model check: $loads_file has no load for [get_full_name $port]"
        }
    }
    puts "model check: [llength $loaded] outputs loaded from $loads_file"
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$side eq "extracted"} {
    read_spef $build/handoff/${design}_$corner.spef
}

# Arcs as a Liberty view states them: no uncertainty, no port delays, every input at the
# rising clock edge. The derates stay, because the view's checks carry the level's own
# derates while its delays take those of the level above, which are the same.
set clocks [all_clocks]
set clock_ports {}
set clock_edges [dict create]
foreach clock $clocks {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    dict set clock_edges [get_name $clock] [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
}

# A constant input (the scan enable under case analysis) has no arc, only a zero slack
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} \
        ? [continue] : $port}
}]

# Each input's budget is replaced by a zero delay of the same clock, which its paths name.
# A budget with a reference pin can't be unset, only replaced, because OpenSTA fails some
# time after such a delay is deleted. An input that starts no path (an unread address bit of
# the top) has no arc, although OpenSTA gives its port a finite slack.
set input_clocks [dict create]
set data_inputs [lmap port $data_inputs {
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "model check: [get_full_name $port] starts no timed path"
        continue
    }
    dict set input_clocks [get_full_name $port] \
        [lsort -unique [lmap path $paths { get_name [get_property $path startpoint_clock] }]]
    set port
}]
set_clock_uncertainty 0 $clocks
foreach port $data_inputs {
    foreach clock $clocks {
        if {[get_name $clock] in [dict get $input_clocks [get_full_name $port]]} {
            set_input_delay 0 -clock $clock $port
        }
    }
}
unset_output_delay [all_outputs]
set arcs [dict create]

# Clock to output
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_arrival -digits 6 $port]
    set found 0
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
            -> from edge rise_early rise_late fall_early fall_late]} {
            error "model check: unparsed arrival at $name: $line"
        }
        if {![dict exists $clock_edges $from]} {
            error "model check: arrival at $name from $from, which is no clock"
        }
        set edge_time [lindex [dict get $clock_edges $from] [expr {$edge eq "^" ? 0 : 1}]]
        foreach {transition value} [list rise $rise_early rise $rise_late fall $fall_early fall $fall_late] \
                timing {early late early late} {
            if {[string is double -strict $value] && abs($value) < 1e6} {
                dict set arcs "$name $from [expr {$edge eq "^" ? "rise" : "fall"}] to output $transition, $timing" \
                    [expr {$value - $edge_time}]
                set found 1
            }
        }
    }
    if {!$found} {
        puts "model check: $name has no clock to output arc"
    }
}

# Setup and hold at each input against the rising edge: with no delay at the input, the
# setup constraint is the period less the setup slack, and the hold constraint the
# negative hold slack. With several clocks every input is launched by each of them, and only
# the paths from one clock to its own registers are kept at a time, so that an input gets an
# arc for each clock that captures it, as the view relates each check to one clock pin.
foreach port $data_inputs {
    foreach clock $clocks {
        if {[get_name $clock] ni [dict get $input_clocks [get_full_name $port]]} {
            set_input_delay 0 -clock $clock -add_delay $port
        }
    }
}
foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set others [lsearch -all -inline -not -exact $clocks $clock]
    if {[llength $others]} {
        set_false_path -from $others
        set_false_path -to $others
    }
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            set slack [get_property $port slack_max_$transition]
            if {abs($slack) < 1e6} {
                dict set arcs "$name setup to $clock_name, input $transition" [expr {$period - $slack}]
            }
            set slack [get_property $port slack_min_$transition]
            if {abs($slack) < 1e6} {
                dict set arcs "$name hold to $clock_name, input $transition" [expr {-$slack}]
            }
        }
    }
    if {[llength $others]} {
        unset_path_exceptions -from $others
        unset_path_exceptions -to $others
    }
}

# The extracted side hands its arcs to the view's session
if {$side eq "extracted"} {
    set channel [open $arcs_file w]
    puts $channel $arcs
    close $channel
    puts "model check: $corner $condition, [dict size $arcs] arcs of the extracted $design in $arcs_file"
    exit 0
}

# Comparison: within 50 ps or 3% of the extracted arc, whichever is larger
set channel [open $arcs_file]
set extracted [read $channel]
close $channel
set passed 0
set failed 0
set rows {}
foreach name [lsort -unique [concat [dict keys $extracted] [dict keys $arcs]]] {
    if {![dict exists $arcs $name]} {
        puts "FAIL  $corner $condition: $name is in the extracted $design only"
        incr failed
        continue
    }
    if {![dict exists $extracted $name]} {
        puts "FAIL  $corner $condition: $name is in the view only"
        incr failed
        continue
    }
    set reference [dict get $extracted $name]
    set value [dict get $arcs $name]
    set limit [expr {max(0.050, 0.03 * abs($reference))}]
    set difference [expr {$value - $reference}]
    lappend rows [list [expr {abs($difference) / $limit}] $name $reference $value $difference $limit]
    if {abs($difference) <= $limit} {
        incr passed
    } else {
        incr failed
    }
}
set report $out/${design}_${corner}_$condition.report
set channel [open $report w]
puts "model check: $corner $condition, worst arcs (view against extracted $design, ns; all in $report)"
set shown 0
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row ratio name reference value difference limit
    set line [format "%s  %-52s extracted %7.4f  view %7.4f  difference %+7.4f  limit %.4f" \
        [expr {$ratio <= 1.0 ? "PASS" : "FAIL"}] $name $reference $value $difference $limit]
    puts $channel $line
    if {$shown < 5 || ($ratio > 1.0 && $shown < 10)} {
        puts $line
        incr shown
    }
}
close $channel
puts "model check: $corner $condition, $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
