# Procedures shared by the layout stages; every stage runs from the repository's root

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

proc read_libraries {{corners {}}} {
    if {$corners eq ""} {
        set corners $::layout_corners
    }
    set ::corners $corners
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [dict get $::corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [dict get $::corner_libs [lindex $corners 0]] {
            read_liberty $lib
        }
    }
    set_dont_use $::layout_dont_use
}

proc load_stage {db {corners {}}} {
    read_libraries $corners
    read_db $db
    source $::rc_script
}

proc save_stage {name} {
    write_db $::build/$name.odb
    puts "stage: wrote $::build/$name.odb"
}

# A warning that the level's settings accept (accepted_warnings: message id and the pins it
# may name). It passes only if every pin it names, and its count of others, lies within those
# pins; any other warning is a fault.
proc accepted_warning {line} {
    if {![info exists ::accepted_warnings]} {
        return 0
    }
    if {![regexp {^\[WARNING ([A-Z]+-[0-9]+)\][^:]*: (.*)$} $line -> id named]} {
        return 0
    }
    set named [string trimright [string trim $named] .]
    set more 0
    regexp {^(.*) and ([0-9]+) more$} $named -> named more
    foreach {accepted patterns} $::accepted_warnings {
        if {$id ne $accepted} continue
        set allowed [lmap pin [get_pins $patterns] { get_full_name $pin }]
        set names [lmap name [split $named ,] { string trim $name }]
        foreach name $names {
            if {$name ni $allowed} {
                return 0
            }
        }
        return [expr {[llength $names] + $more <= [llength $allowed]}]
    }
    return 0
}

proc constraint_faults {text} {
    set faults {}
    foreach line [regexp -all -inline -line {^.*(?:\[WARNING[^\]]*\]|\[ERROR[^\]]*\]|Warning:|Error:).*$} $text] {
        if {![accepted_warning $line]} {
            lappend faults $line
        }
    }
    return $faults
}

# Warnings while the constraints are read mean a name that matches nothing or a command
# that did not take, so they stop the flow.
proc read_constraints {file} {
    tee -quiet -variable text [list read_sdc $file]
    puts $text
    set faults [constraint_faults $text]
    if {[llength $faults]} {
        error "constraints: $file: [llength $faults] warnings while reading, the first: [lindex $faults 0]"
    }
}

# Every port and register is timed: no missing delay, clock or endpoint. Only the warnings
# that the settings accept may stand.
proc check_constraints {stage} {
    tee -quiet -variable text {check_setup -verbose}
    set file $::reports/$stage.check_setup.txt
    set channel [open $file w]
    puts $channel $text
    close $channel
    set gaps {}
    set accepted {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[accepted_warning $line]} {
            lappend accepted [lindex [regexp -inline {[A-Z]+-[0-9]+} $line] 0]
        } else {
            lappend gaps $line
        }
    }
    if {[llength $gaps]} {
        puts [join $gaps \n]
        error "constraints: check_setup found gaps, see $file"
    }
    if {[llength $accepted]} {
        puts "constraints: check_setup clean but for the accepted [join [lsort -unique $accepted] {, }]"
    } else {
        puts "constraints: check_setup clean"
    }
}

# Every cell's supply pins are on a supply net, and each supply net is one connected grid
proc check_supplies {{floorplanning 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins not on a supply net, the first: [lrange $open 0 4]"
    }
    set options {}
    if {$floorplanning} {
        lappend options -floorplanning
    }
    foreach net [concat $::power_nets $::ground_nets] {
        check_power_grid -net $net {*}$options
    }
    puts "supplies: every supply pin connected, grid of [concat $::power_nets $::ground_nets] whole"
}

# Macros lie inside the core, on the manufacturing grid, fixed and apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Worst setup and hold slack of each of the level's path groups (path_groups in the settings:
# a name, then the start and end objects as commands, either empty)
proc path_group_slack {side corner from to} {
    set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    if {$from ne ""} {
        lappend options -from [eval $from]
    }
    if {$to ne ""} {
        lappend options -to [eval $to]
    }
    # One path comes back for each path group (a clock, or recovery and removal), so the worst of
    # them is taken
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$options]
    if {[llength $paths] == 0} {
        return "no path"
    }
    set slacks [lmap path $paths { get_property $path slack }]
    return [format "%7.3f ns" [tcl::mathfunc::min {*}$slacks]]
}

proc report_path_groups {stage} {
    if {![info exists ::path_groups]} {
        return
    }
    set channel [open $::reports/$stage.paths.txt w]
    foreach corner $::corners {
        foreach {name from to} $::path_groups {
            set setup [path_group_slack max $corner $from $to]
            set hold [path_group_slack min $corner $from $to]
            set line [format "paths: %s %s %-20s setup %s, hold %s" $stage $corner $name $setup $hold]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

proc report_stage_timing {stage} {
    set file $::reports/$stage.timing.txt
    close [open $file w]
    foreach command {
        {report_worst_slack -max -digits 3}
        {report_tns -digits 3}
        {report_worst_slack -min -digits 3}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 3 -digits 3}
        {report_checks -path_delay min -group_path_count 1 -digits 3}
    } {
        tee -quiet -append -file $file $command
    }
    set figures {}
    foreach corner $::corners {
        set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        set wns [worst_slack -max {*}$options]
        set tns [total_negative_slack -max {*}$options]
        set hold [worst_slack -min {*}$options]
        puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner $wns $tns $hold]
        lappend figures $corner $wns $tns $hold
    }
    report_path_groups $stage
    return $figures
}

# Wiring faults of a routed stage
# A ring, where a net's wire closes on itself, joins nothing new and opens nothing, so it is listed
# and let stand. The router drew one on a tie net, through two neighbouring pins of an SRAM that
# it reached both from below and by a strap between them, and drew it again on a second route
# and after the ring was opened. Every other fault stops the stage.
proc check_wiring_faults {stage} {
    set file $::reports/$stage.wiring.txt
    set faults [tee -quiet -file $file {check_wiring -verbose}]
    set rings {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Loop (\S+) (\S+) \((.*)\)$} $line -> name layer place]} {
            lappend rings "$name ($layer at $place)"
        }
    }
    close $channel
    if {[llength $rings]} {
        puts "$stage: [llength $rings] rings left as they are: [join $rings {, }]"
    }
    if {$faults != [llength $rings]} {
        error "$stage: check_wiring found $faults faults, [llength $rings] of them rings, see $file"
    }
}

# Scan data pins, lockup latch inputs and scan inputs of hardened blocks that a net reaches
# directly or through buffers and inverters, each with the number of inverters on the way
# (repair can put an inverter pair on a flip-flop's output)
proc scan_loads {net {inverters 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {$pin in $::scan_inputs} {
                lappend found [list $iterm $inverters]
            }
            continue
        }
        if {($pin eq "SCD" && $master in [dict values $::scan_flops]) || ($pin eq "D" && $master eq $::lockup_latch)} {
            lappend found [list $iterm $inverters]
            continue
        }
        set cell [lindex [get_lib_cells $master] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set count [expr {$inverters + [get_property $cell is_inverter]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $count]
                }
            }
        }
    }
    return $found
}

# The clock port that reaches a cell's clock pin, through clock gates, buffers and inverters;
# empty if the trace meets anything else
proc clock_port {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master in $::clock_gate_cells} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set cell [lindex [get_lib_cells $master] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return ""
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# Ports that a net reaches directly or through buffers and inverter pairs
proc port_loads {net {inverters 0}} {
    set found {}
    if {$inverters % 2 == 0} {
        set found [lmap bterm [$net getBTerms] { $bterm getName }]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
        set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[port_loads [$output getNet] [expr {$inverters + [get_property $cell is_inverter]}]]
            }
        }
    }
    return $found
}

# Each chain runs from its scan input through flip-flops, one scan data pin after the
# other, and through hardened blocks from a scan input pin to the scan output of the same
# number, to a lockup latch that drives its scan output. Flip-flops of two clocks meet only
# through a lockup latch on the clock of those before it, a block is entered only through a
# lockup latch, and the chains hold every scan flip-flop once. Spares placed by unit are on the
# chains, the others on none.
proc check_scan_chains {} {
    set block [ord::get_db_block]
    set latch_pin [lindex $::scan_clock 1]
    set seen [dict create]
    foreach input $::scan_inputs output $::scan_outputs {
        set net [[$block findBTerm $input] getNet]
        set length 0
        set latches 0
        set segments {}
        set clock ""
        set latched 1
        set blocks {}
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "scan: the chain from $input reaches [llength $loads] scan pins after $length flip-flops"
            }
            lassign [lindex $loads 0] iterm inverters
            set inst [$iterm getInst]
            set name [$inst getName]
            if {$inverters % 2} {
                error "scan: the chain from $input reaches $name through $inverters inverters"
            }

            # A hardened block: on from its scan output of the same number
            if {[[$inst getMaster] isBlock]} {
                set pin [[$iterm getMTerm] getName]
                if {!$latched} {
                    error "scan: the chain from $input enters $name/$pin without a lockup latch"
                }
                if {"$name/$pin" in $blocks} {
                    error "scan: the chain from $input passes $name/$pin twice"
                }
                lappend blocks $name/$pin
                if {[lindex $segments end 0] eq "blocks"} {
                    lset segments end 2 $name
                } else {
                    lappend segments [list blocks $name $name]
                }
                set net [[$inst findITerm [lindex $::scan_outputs [lsearch -exact $::scan_inputs $pin]]] getNet]
                if {$net eq "NULL"} {
                    error "scan: $name/$pin has no scan output net"
                }
                set clock ""
                continue
            }

            if {[[$inst getMaster] getName] eq $::lockup_latch} {
                set latch_clock [clock_port $inst $latch_pin]
                if {$clock ne "" && $latch_clock ne $clock} {
                    error "scan: lockup latch $name is on '$latch_clock' after flip-flops on $clock"
                }
                incr latches
                set latched 1
                set clock ""
                set ports [port_loads [[$inst findITerm Q] getNet]]
                if {$ports eq [list $output]} {
                    break
                }
                if {[llength $ports]} {
                    error "scan: the chain from $input ends at {$ports}, not at $output"
                }
                set net [[$inst findITerm Q] getNet]
                continue
            }

            set flop_clock [clock_port $inst CLK]
            if {$flop_clock eq ""} {
                error "scan: the clock of $name is not traced to a port"
            }
            if {$clock ne "" && $flop_clock ne $clock} {
                error "scan: $name on $flop_clock follows flip-flops on $clock without a lockup latch"
            }
            if {$clock eq ""} {
                lappend segments [list flops $flop_clock 0]
            }
            lset segments end 2 [expr {[lindex $segments end 2] + 1}]
            set clock $flop_clock
            set latched 0
            if {[dict exists $seen $name]} {
                error "scan: $name is in two chains or twice in one"
            }
            dict set seen $name 1
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        set line "scan: chain from $input to $output holds $length flip-flops"
        if {[llength $segments] > 1} {
            set shown [lmap segment $segments {
                lassign $segment kind first second
                expr {$kind eq "flops" ? "$first $second" : ($first eq $second ? $first : "$first to $second")}
            }]
            append line " ([join $shown {, }]) and $latches lockup latches"
        }
        puts $line
    }
    set total 0
    foreach inst [$block getInsts] {
        set chained [expr {![string match spare_* [$inst getName]] || [info exists ::spare_units]}]
        if {[[$inst getMaster] getName] in [dict values $::scan_flops] && $chained} {
            incr total
        }
    }
    if {$total != [dict size $seen]} {
        error "scan: the chains hold [dict size $seen] of $total scan flip-flops"
    }
}
