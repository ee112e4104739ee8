# Reset assertion timed through the registers' clear and preset arcs

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set out $::env(CHECK_OUT)
set corner $::env(RESET_CORNER)
set resets $::env(RESET_PORTS)
set outputs_to $::env(RESET_OUTPUTS)
if {$outputs_to ni {budgets level_above}} {
    error "reset timing: unknown RESET_OUTPUTS $outputs_to"
}
file mkdir $out

# Design as sign-off reads it
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $build/handoff/$design.v
link_design $design
set sdc $build/handoff/${design}_func.sdc
if {[info exists ::env(RESET_SDC)]} {
    set sdc $::env(RESET_SDC)
}
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1

# The timer leaves clear and preset arcs out unless this variable is set. A misspelt name
# would only make a new Tcl variable, so it must exist first.
if {![info exists ::sta_preset_clear_arcs_enabled]} {
    error "reset timing: the timer has no variable sta_preset_clear_arcs_enabled"
}
set ::sta_preset_clear_arcs_enabled 1
read_spef $build/handoff/${design}_$corner.spef

# Parasitics: every driver with a load annotated
proc has_loads {pin} {
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {![get_property $other is_hierarchical]
                && ([get_property $other direction] eq "input") != [get_property $other is_port]} {
            set found 1
        }
    }
    $pins finish
    return $found
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text \
        -> unannotated listed partial]} {
    error "reset timing: unparsed annotation report: $text"
}
set faults {}
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[has_loads $pin]} {
        lappend faults $name
    }
}
if {[llength $faults] || $partial} {
    error "reset timing: [llength $faults] drivers with loads unannotated ([join [lrange $faults 0 3] {, }]), $partial partially"
}

# Clear and preset pins of every register, with the value that asserts each. The arc's
# edge at the pin gives the value: a fall for an active-low clear.
set cell_clears [dict create]
set clears [dict create]
set clear_pins {}
set register_count 0
foreach register [all_registers -cells] {
    incr register_count
    set cell [get_property $register ref_name]
    if {![dict exists $cell_clears $cell]} {
        set found [dict create]
        foreach edge [concat {*}[get_timing_edges -of_objects $register]] {
            if {[sta::Edge_role $edge] ne "Reg Set/Clr"} continue
            set arc [lindex [sta::Edge_timing_arcs $edge] 0]
            dict set found [get_property [get_property $edge from_pin] lib_pin_name] \
                [expr {[sta::TimingArc_from_edge_name $arc] eq "fall" ? 0 : 1}]
        }
        dict set cell_clears $cell $found
    }
    set instance [get_full_name $register]
    dict for {name value} [dict get $cell_clears $cell] {
        set pin [get_pins -of_objects $register -filter "lib_pin_name == $name"]
        dict lappend clears $instance $pin $value
        dict set clear_names [get_full_name $pin] $instance
        dict set clear_objects [get_full_name $pin] $pin
        lappend clear_pins $pin
    }
}
if {![llength $clear_pins]} {
    error "reset timing: $design has no register with a clear or preset pin"
}
set latches [dict create]
foreach latch [all_registers -cells -level_sensitive] {
    dict set latches [get_full_name $latch] $latch
}
puts "reset timing: $design $corner, [dict size $clears] of $register_count sequential cells with a clear or preset pin"

# Views of hardened blocks: their own run hands over which inputs reach only registers that
# the block's reset holds, and which outputs a reset assertion reaches
set blocks [dict create]
foreach block $synth_blackboxes {
    set file $out/${block}_$corner.boundary
    set channel [open $file]
    set boundary [read $channel]
    close $channel
    foreach key {resets held_inputs outputs} {
        if {![dict exists $boundary $key]} {
            error "reset timing: $file has no $key"
        }
    }
    set instances [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]
    if {![llength $instances]} {
        error "reset timing: $design holds no instance of $block"
    }
    dict set blocks $block [list $boundary $instances]
    puts "reset timing: $block view, [llength $instances] instances, run $file"
}

# Registers that a reset holds, found with the reset asserted as a constant
proc held_state {reset} {
    set ::held [dict create]
    set ::held_block_pins [dict create]
    set ::asserted_blocks {}
    set_case_analysis 0 [get_ports $reset]
    dict for {instance pins} $::clears {
        foreach {pin value} $pins {
            if {[sta::pin_sim_logic_value $pin] eq $value} {
                dict set ::held $instance 1
                break
            }
        }
    }
    dict for {block row} $::blocks {
        lassign $row boundary instances
        foreach instance $instances {
            foreach block_reset [dict get $boundary resets] {
                if {[sta::pin_sim_logic_value [get_pins $instance/$block_reset]] ne "0"} continue
                lappend ::asserted_blocks [list $block $instance $block_reset]
                foreach port [dict get $boundary held_inputs $block_reset] {
                    dict set ::held_block_pins $instance/$port 1
                }
            }
        }
    }
    unset_case_analysis [get_ports $reset]
    set ::gates [dict create]
}

# An endpoint that no value can upset while the reset is asserted: a register that the reset
# holds, a cell that clocks only such registers (a clock gate), a block input that reaches only
# such registers, or a cell without an output (a diode)
proc is_held {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set name [get_full_name $pin]
    if {[dict exists $::held_block_pins $name]} {
        return 1
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[dict exists $::held $instance]} {
        return 1
    }
    if {![dict exists $::gates $instance]} {
        set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $cell_outputs]} {
            dict set ::gates $instance 1
            return 1
        }
        set clocked [get_fanout -from $cell_outputs -flat -endpoints_only]
        set gate [expr {[llength $clocked] > 0}]
        foreach load $clocked {
            if {[get_property $load is_port] || ![get_property $load is_register_clock]
                    || ![dict exists $::held [get_full_name [get_cells -of_objects $load]]]} {
                set gate 0
                break
            }
        }
        dict set ::gates $instance $gate
    }
    return [dict get $::gates $instance]
}

# The clear or preset pin that a path passes, followed by its register's output
proc clear_arc {path_end} {
    set previous ""
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {$previous ne "" && [string first [dict get $::clear_names $previous]/ $name] == 0} {
            return $previous
        }
        set previous [expr {[dict exists $::clear_names $name] ? $name : ""}]
    }
    return ""
}

set passed 0
set failed 0
proc judge {ok line} {
    incr ::[expr {$ok ? "passed" : "failed"}]
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $::design $line"
}

# Endpoints of some paths by class: timed, held, or an output handed to the level above.
# A row holds the slack, endpoint name, the pin that the path passes (a clear pin or a
# latch), the start object and the endpoint.
proc classify {path_ends through from} {
    foreach path_end $path_ends {
        if {$through eq ""} {
            set via [clear_arc $path_end]
            if {$via eq ""} continue
            set via_pin [dict get $::clear_objects $via]
        } else {
            set via $through
            set via_pin ""
        }
        set endpoint [get_property $path_end endpoint]
        if {[get_property $endpoint is_port] && $::outputs_to eq "level_above"} {
            set class output
        } elseif {[is_held $endpoint]} {
            set class held
        } else {
            set class timed
        }
        dict lappend ::classes $class [list [get_property $path_end slack] [get_full_name $endpoint] $via \
            $via_pin $from $endpoint]
    }
}

set boundary [dict create resets $resets held_inputs {} outputs {}]
set report [open $out/${design}_$corner.report w]
foreach reset $resets {
    if {[get_ports -quiet $reset] eq ""} {
        error "reset timing: $design has no port $reset"
    }
    held_state $reset
    if {![dict size $held]} {
        error "reset timing: $reset held low asserts no clear or preset pin"
    }
    puts "reset timing: $reset holds [dict size $held] registers and [llength $asserted_blocks] block resets"

    foreach check {setup hold} min_max {max min} {
        set classes [dict create timed {} held {} output {}]
        set reset_port [get_ports $reset]
        classify [find_timing_paths -from $reset_port -through $clear_pins -path_delay $min_max \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] "" $reset_port

        # A path into an open latch goes on from the latch with the time that it borrowed.
        # The timer gives that time from the latest input, the reset's included.
        if {$check eq "setup"} {
            foreach latch [lsort -unique [lmap row [dict get $classes timed] {
                set instance [get_full_name [get_cells -of_objects [lindex $row 5]]]
                expr {[dict exists $latches $instance] ? $instance : [continue]}
            }]] {
                set cell [dict get $latches $latch]
                classify [find_timing_paths -from $cell -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -sort_by_slack] "latch $latch" $cell
            }
        }

        foreach class {timed held output} {
            dict set classes $class [lsort -real -index 0 [dict get $classes $class]]
            foreach row [dict get $classes $class] {
                lassign $row slack name via
                puts $report [format "%-6s %-9s %-5s %8.3f  %s  (through %s)" $class $reset $check $slack $name $via]
            }
        }
        set counts [lmap class {timed held output} { llength [dict get $classes $class] }]
        puts "reset timing: $reset $check, [tcl::mathop::+ {*}$counts] endpoints reached: [join [lmap class {timed held output} count $counts { string cat "$count $class" }] {, }]"
        foreach class {held output} {
            set rows [dict get $classes $class]
            if {[llength $rows]} {
                lassign [lindex $rows 0] slack name
                puts [format "reset timing: %s %s worst %s endpoint %.3f ns at %s" $reset $check $class $slack $name]
            }
        }

        # Outputs of a block go to the level above, which checks their receivers
        foreach row [dict get $classes output] {
            lassign $row slack name
            if {![dict exists $boundary outputs $reset $name $check]} {
                dict set boundary outputs $reset $name $check $slack
            }
        }

        set timed [dict get $classes timed]
        if {![tcl::mathop::+ {*}$counts]} {
            judge 0 "$reset $check $corner: no path through a clear or preset arc"
        } elseif {![llength $timed]} {
            judge 1 "$reset $check $corner: every endpoint is a register that $reset holds, or an output"
        } else {
            lassign [lindex $timed 0] slack name via
            set failing [llength [lmap row $timed { expr {[lindex $row 0] < 0 ? 1 : [continue]} }]]
            judge [expr {$slack >= 0}] [format "%s %s %s: worst %.3f ns at %s, through %s, %d of %d endpoints failing" \
                $reset $check $corner $slack $name $via $failing [llength $timed]]
            foreach row [lrange $timed 1 [expr {min($failing, 10) - 1}]] {
                lassign $row slack name via
                puts [format "failing   %-5s %8.3f  %s  (through %s)" $check $slack $name $via]
            }
            set kinds [dict create]
            foreach row $timed {
                lassign $row slack - - - - endpoint
                if {$slack >= 0} break
                dict incr kinds [expr {[get_property $endpoint is_port] ? "output ports"
                    : [get_property [get_cells -of_objects $endpoint] ref_name]}]
            }
            if {[dict size $kinds]} {
                puts "failing   $check by kind: [join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }]"
            }
        }

        # The worst path that counts, or else the worst held one, in full
        set shown [expr {[llength $timed] ? [lindex $timed 0] : [lindex [dict get $classes held] 0]}]
        if {[llength $shown]} {
            lassign $shown slack name via via_pin from endpoint
            puts "reset timing: worst $check path of $reset ([expr {[llength $timed] ? "timed" : "held"}])"
            set through [expr {$via_pin eq "" ? {} : [list -through $via_pin]}]
            report_checks -from $from {*}$through -to $endpoint -path_delay $min_max -format full \
                -fields {input_pins fanout cap slew} -digits 3
        }
    }

    # Inputs of a block that reach only registers held by this reset
    if {$outputs_to eq "level_above"} {
        set held_inputs {}
        set open_inputs {}
        foreach port [all_inputs] {
            set loads [get_fanout -from $port -flat -endpoints_only]
            set all_held [expr {[llength $loads] > 0}]
            foreach load $loads {
                if {![is_held $load]} {
                    set all_held 0
                    break
                }
            }
            if {$all_held} {
                lappend held_inputs [get_full_name $port]
            } else {
                lappend open_inputs [get_full_name $port]
            }
        }
        dict set boundary held_inputs $reset $held_inputs
        puts "reset timing: $reset holds every register behind [llength $held_inputs] of [llength [all_inputs]] inputs, not behind [join $open_inputs {, }]"
    }

    # A block's outputs that this reset's assertion reaches inside it: the view has no arc
    # for them, so this level can't time them, and every receiver must be held
    foreach asserted $asserted_blocks {
        lassign $asserted block instance block_reset
        set block_outputs [dict get [lindex [dict get $blocks $block] 0] outputs]
        if {![dict exists $block_outputs $block_reset]} continue
        set open {}
        set receivers 0
        foreach port [dict keys [dict get $block_outputs $block_reset]] {
            foreach load [get_fanout -from [get_pins $instance/$port] -flat -endpoints_only] {
                incr receivers
                if {![is_held $load]} {
                    lappend open "$instance/$port to [get_full_name $load]"
                }
            }
        }
        judge [expr {![llength $open]}] [format "%s %s through %d outputs of %s: %d receivers, %d not held%s" \
            $reset $corner [dict size [dict get $block_outputs $block_reset]] $instance $receivers [llength $open] \
            [expr {[llength $open] ? " ([join [lrange $open 0 2] {, }])" : ""}]]
    }
}
close $report

if {$outputs_to eq "level_above"} {
    set channel [open $out/${design}_$corner.boundary w]
    puts $channel $boundary
    close $channel
    dict for {reset ports} [dict get $boundary outputs] {
        set setups [lmap {name row} $ports { expr {[dict exists $row setup] ? [list $name [dict get $row setup]] : [continue]} }]
        set worst [lindex [lsort -real -index 1 $setups] 0]
        puts [format "reset timing: %s %s reaches %d outputs, worst setup %.3f ns against the budget at %s, judged at the level above" \
            $design $reset [dict size $ports] [lindex $worst 1] [lindex $worst 0]]
    }
}
puts "reset timing: $design $corner, $passed passed, $failed failed (all endpoints in $out/${design}_$corner.report)"
exit [expr {$failed ? 1 : 0}]
