# Reset assertion paths, repaired on the routed layout
# When a reset asserts, its clears change registers in mid-cycle, and every register, SRAM pin
# and port that the reset does not hold must still meet setup at the next edge. Stock repair
# times no clear arc, so it leaves these paths alone. Here the timer turns the arcs on, and the
# gates between a clear and such an endpoint are made stronger, a size at a time, until the
# paths meet a margin. Registers that the same reset holds are left out, since their inputs
# do not matter while it is asserted.

set reset_repair_ports {rst_n cfg_rst_n}
# The margin covers the change of the wires once the resized cells are routed again (20 ps seen)
set reset_repair_margin 0.10
set reset_repair_rounds 8
set reset_latches [dict create]
foreach latch [all_registers -cells -level_sensitive] {
    dict set reset_latches [get_full_name $latch] 1
}
set reset_registers [dict create]
foreach register [all_registers -cells] {
    dict set reset_registers [get_full_name $register] 1
}

if {![info exists ::sta_preset_clear_arcs_enabled]} {
    error "eco: the timer has no variable sta_preset_clear_arcs_enabled"
}

# Registers of each reset that it holds in clear
proc reset_held_registers {} {
    set held [dict create]
    set clears {}
    foreach register [all_registers -cells] {
        lappend clears {*}[get_pins -quiet -of_objects $register -filter "lib_pin_name == RESET_B"]
    }
    foreach reset $::reset_repair_ports {
        set_case_analysis 0 [get_ports $reset]
        foreach pin $clears {
            if {[sta::pin_sim_logic_value $pin] eq "0"} {
                dict set held $reset [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
        unset_case_analysis [get_ports $reset]
        if {![dict exists $held $reset]} {
            error "eco: $reset held low clears no register"
        }
    }
    set ::reset_clear_pins $clears
    return $held
}

# An endpoint that the reset leaves free: a port, an SRAM pin, a register of another reset, or a
# clock gate that clocks any such register. A lockup latch is left to the check, which follows
# the time that it borrows, and the tiles' pins to rst_n, which holds every register of a tile.
proc reset_free_endpoint {held reset pin} {
    if {[get_property $pin is_port]} {
        return 1
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[dict exists $held $reset $instance] || [dict exists $::reset_latches $instance]} {
        return 0
    }
    if {[get_property $cell ref_name] in $::synth_blackboxes} {
        return [expr {$reset ne "rst_n"}]
    }
    if {[dict exists $::reset_registers $instance]} {
        return 1
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clocked [get_fanout -from $outputs -flat -endpoints_only]
    foreach load $clocked {
        if {[get_property $load is_port] || ![get_property $load is_register_clock]
                || ![dict exists $held $reset [get_full_name [get_cells -of_objects $load]]]} {
            return 1
        }
    }
    return [expr {![llength $clocked]}]
}

# Failing paths: slack, endpoint, and the cells from the one that drives the clear to the endpoint,
# each with the delay of its stage. The clear's driver counts, since its slew sets the register's
# clear-to-output delay.
proc reset_failing_paths {held} {
    set clears $::reset_clear_pins
    set found {}
    foreach reset $::reset_repair_ports {
        foreach path_end [find_timing_paths -from [get_ports $reset] -through $clears -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $::reset_repair_margin] {
            set endpoint [get_property $path_end endpoint]
            if {![reset_free_endpoint $held $reset $endpoint]} continue
            set cells {}
            set after_clear 0
            set driver ""
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin is_port]} {
                    if {$previous eq ""} {
                        set previous $arrival
                    }
                    continue
                }
                set name [get_full_name $pin]
                if {[string match */RESET_B $name]} {
                    if {!$after_clear && $driver ne ""} {
                        lappend cells $driver
                    }
                    set after_clear 1
                    continue
                }
                if {[get_property $pin direction] ne "output"} continue
                set stage [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
                set previous $arrival
                if {$after_clear} {
                    lappend cells $stage
                } else {
                    set driver $stage
                }
            }
            lappend found [list [get_property $path_end slack] [get_full_name $endpoint] $cells $reset]
        }
    }
    return [lsort -real -index 0 $found]
}

# The next stronger master of the same function: the drive number after the last underscore
proc reset_stronger_master {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        return ""
    }
    set sizes [lsort -integer [lmap cell [get_lib_cells -quiet */${stem}*] {
        set name [get_name $cell]
        expr {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> size] && $size > $drive
            && [lsearch -exact $::layout_dont_use $name] < 0 ? $size : [continue]}
    }]]
    return [expr {[llength $sizes] ? "$stem[lindex $sizes 0]" : ""}]
}

# A delay cell that hold repair left on the path is first made one step shorter instead, and
# kept only while the hold of its own endpoints is still met at the fast corner
set reset_shorter_delays {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
}

set reset_kept_delays [dict create]

proc reset_next_master {master} {
    if {[dict exists $::reset_shorter_delays $master]} {
        return [dict get $::reset_shorter_delays $master]
    }
    return [reset_stronger_master $master]
}

proc reset_hold_slack {name} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set worst 1e9
    foreach path_end [find_timing_paths -through $outputs -path_delay min -corner fast -group_path_count 100 \
            -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Slack of the worst assertion path from a reset to one endpoint, pin or port
proc reset_path_slack {reset endpoint} {
    set target [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set worst 1e9
    foreach path_end [find_timing_paths -from [get_ports $reset] -through $::reset_clear_pins -to $target \
            -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Worst assertion path from either reset to an output port
proc reset_worst_port {} {
    set worst {1e9 none}
    foreach reset $::reset_repair_ports {
        foreach path_end [find_timing_paths -from [get_ports $reset] -through $::reset_clear_pins -to [all_outputs] \
                -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            if {[get_property $path_end slack] < [lindex $worst 0]} {
                set worst [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
    return $worst
}

# One cell of each failing path a round: the one with the longest stage, made one size stronger.
# A change stays only where the repaired path's slack rises; otherwise it is undone, and the cell
# is not tried again.
set reset_refused [dict create]
set reset_buffered [dict create]
set reset_buffer_cell sg13g2_buf_4

proc eco_level_repair {} {
    set held [reset_held_registers]
    set ::sta_preset_clear_arcs_enabled 1
    set resized 0
    set failing [reset_failing_paths $held]
    if {[llength $failing]} {
        puts [format "eco: %d reset assertion paths under %.2f ns, worst %.3f ns at %s" [llength $failing] \
            $::reset_repair_margin [lindex $failing 0 0] [lindex $failing 0 1]]
    }
    set port_before [reset_worst_port]
    set kept 0
    set undone 0
    for {set round 1} {$round <= $::reset_repair_rounds && [llength $failing]} {incr round} {
        set changed 0
        foreach row $failing {
            lassign $row slack endpoint cells reset
            set best ""
            set best_delay 0.0
            foreach cell $cells {
                lassign $cell name delay
                set inst [[ord::get_db_block] findInst $name]
                # Spare cells keep their masters, since a later change takes them by kind
                if {[string match spare_* $name]} continue
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $::reset_kept_delays $name]
                        || [dict exists $::reset_refused $name]} continue
                if {[reset_next_master [[$inst getMaster] getName]] eq ""} continue
                if {$best eq "" || $delay > $best_delay} {
                    set best $name
                    set best_delay $delay
                }
            }
            if {$best eq ""} continue
            set inst [[ord::get_db_block] findInst $best]
            set master [[$inst getMaster] getName]
            set stronger [reset_next_master $master]
            set before [reset_path_slack $reset $endpoint]
            replace_cell $best $stronger
            if {[dict exists $::reset_shorter_delays $master] && [reset_hold_slack $best] < $::eco_hold_margin} {
                replace_cell $best $master
                dict set ::reset_kept_delays $best 1
                puts [format "eco: reset assertion to %s (%.3f ns): %s stays %s for hold" $endpoint $before $best $master]
                incr changed
                continue
            }
            set after [reset_path_slack $reset $endpoint]
            if {$after <= $before} {
                replace_cell $best $master
                dict set ::reset_refused $best 1
                puts [format "eco: reset assertion to %s (%.3f ns): %s %s to %s undone, slack would be %.3f ns" \
                    $endpoint $before $best $master $stronger $after]
                incr undone
                incr changed
                continue
            }
            puts [format "eco: reset assertion to %s (%.3f ns): %s %s to %s, slack %.3f ns" \
                $endpoint $before $best $master $stronger $after]
            incr kept
            incr changed
        }
        if {!$changed} break
        incr resized $changed
        set failing [reset_failing_paths $held]
    }

    # A register endpoint that still fails may be held back by a gate that has no stronger size
    # (sg13g2_a22oi_1 is the only one of its kind) driving a long net. That gate gets a buffer on
    # its output, kept only where the path's slack rises. Port endpoints are left to sizing, since
    # this timer reads their budgets lower than the reset check does.
    foreach row $failing {
        lassign $row slack endpoint cells reset
        if {$slack >= 0.0 || [string first / $endpoint] < 0} continue
        set best ""
        set best_delay 0.0
        foreach cell $cells {
            lassign $cell name delay
            set inst [[ord::get_db_block] findInst $name]
            if {[string match spare_* $name] || $inst eq "NULL" || [$inst isDoNotTouch]
                    || [dict exists $::reset_buffered $name]} continue
            if {[reset_next_master [[$inst getMaster] getName]] ne ""} continue
            if {$delay > $best_delay} {
                set best $name
                set best_delay $delay
            }
        }
        if {$best eq ""} continue
        dict set ::reset_buffered $best 1
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $best] -filter "direction == output"]]
        set before [reset_path_slack $reset $endpoint]
        set buffer [insert_buffer -buffer_cell $::reset_buffer_cell -net $net -buffer_name reset_buffer \
            -net_name reset_buffer_net]
        set after [reset_path_slack $reset $endpoint]
        if {$after <= $before} {
            # remove_buffers takes every buffer of the design when given none
            set inserted [get_cells -quiet [$buffer getName]]
            if {[llength $inserted] != 1} {
                error "eco: the inserted buffer [$buffer getName] is not found"
            }
            remove_buffers $inserted
            puts [format "eco: reset assertion to %s (%.3f ns): buffer after %s undone, slack would be %.3f ns" \
                $endpoint $before $best $after]
            incr undone
            continue
        }
        puts [format "eco: reset assertion to %s (%.3f ns): %s after %s, slack %.3f ns" \
            $endpoint $before [$buffer getName] $best $after]
        incr kept
        incr resized
    }
    set failing [reset_failing_paths $held]
    if {[llength $failing]} {
        puts [format "eco: %d reset assertion paths still under %.2f ns, worst %.3f ns at %s" [llength $failing] \
            $::reset_repair_margin [lindex $failing 0 0] [lindex $failing 0 1]]
    }
    set port_after [reset_worst_port]
    puts [format "eco: reset assertion repair kept %d changes and undid %d; worst port %s at %.3f ns before, %s at %.3f ns after" \
        $kept $undone [lindex $port_before 1] [lindex $port_before 0] [lindex $port_after 1] [lindex $port_after 0]]

    # What these figures rest on. The layout timer takes a port budget's reference register late
    # at launch and early at capture, and the reset check's timer takes it late at both, so the
    # check reads the ports higher by that register's spread of arrival.
    set period [get_property [get_clocks clk] period]
    set mode [lindex [lmap {name value} $::mode_periods { expr {abs($value - $period) < 0.0005 ? $name : [continue]} }] 0]
    puts [format "eco: reset assertion timed on the routed layout's extracted parasitics at %s, mode %s (clk %.3f ns), with the derates of the constraints and the port budgets' reference register late at launch and early at capture" \
        [join $::corners " and "] $mode $period]
    set ::sta_preset_clear_arcs_enabled 0
    return $resized
}

# Count for the stage's decision to repair, and after it
proc eco_level_failures {} {
    set held [reset_held_registers]
    set ::sta_preset_clear_arcs_enabled 1
    set count [llength [reset_failing_paths $held]]
    set ::sta_preset_clear_arcs_enabled 0
    puts "eco: $count reset assertion paths under $::reset_repair_margin ns"
    return $count
}
