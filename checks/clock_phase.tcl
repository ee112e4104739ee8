# Phase margins between the top's two clocks: worst register to register slack each way and corner

set source $::env(PHASE_SOURCE)
set corners $::env(PHASE_CORNERS)
set level [file normalize $::env(PHASE_LEVEL)]
set out [file normalize $::env(PHASE_OUT)]
set modes [expr {[info exists ::env(PHASE_MODES)] ? $::env(PHASE_MODES) : "func"}]
file mkdir $out

if {$source eq "layout"} {
    source flow/common/lib.tcl
    source flow/common/parasitics.tcl
    set sdc [expr {[info exists ::env(PHASE_SDC)] ? $::env(PHASE_SDC) : $sdc_func}]
    load_stage $level/final.odb $corners
    # Wires first, so that the budgets' reference pins are chosen on them, as in the flow
    read_extracted_parasitics $out/$design
} elseif {$source eq "handoff"} {
    source $::env(LEVEL_SETTINGS)
    set sdc [expr {[info exists ::env(PHASE_SDC)] ? $::env(PHASE_SDC) : $sdc_func}]
    if {[llength $corners] != 1} {
        error "clock phase: the hand-off source takes one corner a session"
    }
    foreach lib [dict get $corner_libs $corners] {
        read_liberty $lib
    }
    read_verilog $level/handoff/$design.v
    link_design $design
    set spef $level/handoff/${design}_$corners.spef
    read_spef $spef
} else {
    error "clock phase: unknown PHASE_SOURCE $source"
}
foreach mode $modes {
    if {![dict exists $mode_periods $mode]} {
        error "clock phase: $mode is no functional mode of $design"
    }
}

# Registers are flip-flops, latches and the macros (SRAMs and hardened blocks, by the settings);
# a port at either end is no register
proc kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in [concat $::sram_masters $::synth_blackboxes]} {
        return "macro $master"
    }
    return $master
}

set summary [open $out/clock_phase.txt w]
proc note {line} {
    puts $line
    puts $::summary $line
}

# Both functional modes from one session: the constraints are read again at each grade's period.
# The clocks go first, since a clock defined anew is a warning, which stops the reading.
set failed 0
foreach mode $modes {
    set label_mode [expr {$mode eq "func" ? "" : " $mode"}]
    if {$mode ne [lindex $modes 0]} {
        delete_clock [all_clocks]
    }
    set ::clk_period_ns [dict get $mode_periods $mode]
    set ::clock_tree_built 1
    if {$source eq "layout"} {
        read_constraints $sdc
    } else {
        # As sign-off: the parasitics, the constraints, and the parasitics again for later loads
        read_sdc $sdc
        read_spef $spef
    }
    set period [get_property [get_clocks clk] period]
    if {abs($period - $::clk_period_ns) > 0.0005} {
        error "clock phase: $sdc gives clk [format %.3f $period] ns, not the $::clk_period_ns ns of $mode"
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }

    # A planted fault: cfg_clk reaches its pin later than clk by the given time
    if {[info exists ::env(PHASE_FAULT_LATE)]} {
        set_clock_latency -source $::env(PHASE_FAULT_LATE) [get_clocks cfg_clk]
        note "clock phase: fault planted, cfg_clk reaches its pin $::env(PHASE_FAULT_LATE) ns after clk"
    }
    set_operating_conditions -analysis_type on_chip_variation

    note "clock phase: [file tail $level] from $source, corners {$corners} in one session, $sdc[expr {$mode eq "func" ? "" : ", mode $mode (clk [format %.3f $period] ns)"}]"
    set worst_slacks [dict create]
    foreach corner $corners {
        set label $corner$label_mode
        set tag [join $label _]
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set means [lmap clock {clk cfg_clk} {
            format "%s %.3f" $clock [expr {[llength $corners] > 1 ? [mean_clock_arrival $clock $corner] : [mean_clock_arrival $clock]}]
        }]
        note "clock phase: $label mean clock arrival at the registers (ns): [join $means {, }]"
        foreach {launch capture} {clk cfg_clk cfg_clk clk} {
            foreach check {hold setup} side {min max} {
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$options]
                set kept {}
                foreach path $paths {
                    set start [get_property $path startpoint]
                    set end [get_property $path endpoint]
                    if {[kind $start] eq "port" || [kind $end] eq "port"} continue
                    lappend kept $path
                }
                if {![llength $kept]} {
                    note [format "clock phase: %-7s %-5s %-7s to %-7s no register to register path (%d with ports)" \
                        $label $check $launch $capture [llength $paths]]
                    continue
                }
                # Every path object is read before the report, which starts a new search
                set lines {}
                set worst [lindex $kept 0]
                set start [get_property $worst startpoint]
                set end [get_property $worst endpoint]
                dict set worst_slacks "$corner $check $launch to $capture" [get_property $worst slack]
                lappend lines [format "clock phase: %-7s %-5s %-7s to %-7s worst %+.3f ns, %s (%s) to %s (%s), %d register paths" \
                    $label $check $launch $capture [get_property $worst slack] [get_full_name $start] [kind $start] \
                    [get_full_name $end] [kind $end] [llength $kept]]

                # The same without the macros' pins, flip-flops and latches alone
                foreach path $kept {
                    set cell_start [get_property $path startpoint]
                    set cell_end [get_property $path endpoint]
                    if {[string match "macro *" [kind $cell_start]] || [string match "macro *" [kind $cell_end]]} continue
                    if {$path ne $worst} {
                        lappend lines [format "clock phase: %-7s %-5s %-7s to %-7s cells alone %+.3f ns, %s (%s) to %s (%s)" \
                            $label $check $launch $capture [get_property $path slack] [get_full_name $cell_start] \
                            [kind $cell_start] [get_full_name $cell_end] [kind $cell_end]]
                    }
                    break
                }
                foreach line $lines {
                    note $line
                }
                set report $out/${tag}_${check}_${launch}_to_${capture}.rpt
                report_checks -from $start -to $end -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins} -digits 3 {*}$options > $report
            }
        }
    }

    # The margin of each way is the least slack that the shift of cfg_clk against clk uses up: a
    # late cfg_clk takes it from the hold of clk to cfg_clk and the setup of cfg_clk to clk, an
    # early one from the other two. The hold at fast is usually the least, and the period enters
    # through the setup.
    set margins {}
    foreach checks {{hold "clk to cfg_clk" setup "cfg_clk to clk"} {hold "cfg_clk to clk" setup "clk to cfg_clk"}} {
        set least {}
        foreach corner $corners {
            foreach {check clocks} $checks {
                set key "$corner $check $clocks"
                if {[dict exists $worst_slacks $key] && ($least eq "" || [dict get $worst_slacks $key] < [lindex $least 0])} {
                    set least [list [dict get $worst_slacks $key] $key]
                }
            }
        }
        lappend margins $least
    }
    lassign $margins after before
    if {$after eq "" || $before eq ""} {
        incr failed
        note "FAIL  clock phase $mode: no register to register path between the clocks bounds cfg_clk [expr {$after eq "" ? "after" : "before"}] clk"
        continue
    }
    set ok [expr {[lindex $after 0] >= 0 && [lindex $before 0] >= 0}]
    if {!$ok} {
        incr failed
    }
    note [format "%s  clock phase %s, clk %.3f ns: cfg_clk may reach its pin %.3f ns after clk (%s) and %.3f ns before it (%s)" \
        [expr {$ok ? "PASS" : "FAIL"}] $mode $period [lindex $after 0] [lindex $after 1] [lindex $before 0] [lindex $before 1]]
}
close $summary
exit [expr {$failed ? 1 : 0}]
