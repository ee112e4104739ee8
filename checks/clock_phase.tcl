# Phase margins between the top's two clocks: worst register to register slack each way and corner

set source $::env(PHASE_SOURCE)
set corners $::env(PHASE_CORNERS)
set level [file normalize $::env(PHASE_LEVEL)]
set out [file normalize $::env(PHASE_OUT)]
file mkdir $out

if {$source eq "layout"} {
    source flow/common/lib.tcl
    source flow/common/parasitics.tcl
    set sdc [expr {[info exists ::env(PHASE_SDC)] ? $::env(PHASE_SDC) : $sdc_func}]
    load_stage $level/final.odb $corners
    # Wires first, so that the budgets' reference pins are chosen on them, as in the flow
    read_extracted_parasitics $out/$design
    set ::clock_tree_built 1
    read_constraints $sdc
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
    # As sign-off: the parasitics, the constraints, and the parasitics again for later loads
    set spef $level/handoff/${design}_$corners.spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
} else {
    error "clock phase: unknown PHASE_SOURCE $source"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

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
set header "clock phase: [file tail $level] from $source, corners {$corners} in one session, $sdc"
puts $header
puts $summary $header
foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set means [lmap clock {clk cfg_clk} {
        format "%s %.3f" $clock [expr {[llength $corners] > 1 ? [mean_clock_arrival $clock $corner] : [mean_clock_arrival $clock]}]
    }]
    set line "clock phase: $corner mean clock arrival at the registers (ns): [join $means {, }]"
    puts $line
    puts $summary $line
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
                set line [format "clock phase: %-7s %-5s %-7s to %-7s no register to register path (%d with ports)" \
                    $corner $check $launch $capture [llength $paths]]
                puts $line
                puts $summary $line
                continue
            }
            # Every path object is read before the report, which starts a new search
            set lines {}
            set worst [lindex $kept 0]
            set start [get_property $worst startpoint]
            set end [get_property $worst endpoint]
            lappend lines [format "clock phase: %-7s %-5s %-7s to %-7s worst %+.3f ns, %s (%s) to %s (%s), %d register paths" \
                $corner $check $launch $capture [get_property $worst slack] [get_full_name $start] [kind $start] \
                [get_full_name $end] [kind $end] [llength $kept]]

            # The same without the macros' pins, flip-flops and latches alone
            foreach path $kept {
                set cell_start [get_property $path startpoint]
                set cell_end [get_property $path endpoint]
                if {[string match "macro *" [kind $cell_start]] || [string match "macro *" [kind $cell_end]]} continue
                if {$path ne $worst} {
                    lappend lines [format "clock phase: %-7s %-5s %-7s to %-7s cells alone %+.3f ns, %s (%s) to %s (%s)" \
                        $corner $check $launch $capture [get_property $path slack] [get_full_name $cell_start] \
                        [kind $cell_start] [get_full_name $cell_end] [kind $cell_end]]
                }
                break
            }
            foreach line $lines {
                puts $line
                puts $summary $line
            }
            set report $out/${corner}_${check}_${launch}_to_${capture}.rpt
            report_checks -from $start -to $end -path_delay $side -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 3 {*}$options > $report
        }
    }
}
close $summary
