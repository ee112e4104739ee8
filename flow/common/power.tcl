# Power of the final layout on the workload's activity, by group and by unit
source flow/common/lib.tcl
source flow/common/power_units.tcl

set out $::env(POWER_OUT)
file mkdir $out
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs typical] {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}
set ::clock_tree_built 1

# The constraints at the period that the bench ran
set mode $::env(POWER_MODE)
set clk_period_ns [dict get $mode_periods $mode]
if {$clk_period_ns != $::env(POWER_PERIOD_NS)} {
    error "power: mode $mode has a period of $clk_period_ns ns, the workload ran at $::env(POWER_PERIOD_NS) ns"
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cell classes
proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# A register is a cell with a setup check, other than a clock gate
proc is_register {inst} {
    set master [master_of $inst]
    if {![dict exists $::registers $master]} {
        set cell [get_lib_cells -quiet $master]
        set checked 0
        if {$cell ne "" && ![string match $::clock_gate_pattern $master]} {
            foreach arcs [$cell timing_arc_sets] {
                if {[$arcs role] eq "setup"} {
                    set checked 1
                }
            }
        }
        dict set ::registers $master $checked
    }
    return [dict get $::registers $master]
}
set registers [dict create]

# The layout's names escape their brackets, the timer's full names do not
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

set clock_gate_pattern sg13g2_slgcp_*
set clock_pins {CLK GATE_N A_CLK B_CLK clk}
set untraced_pins {SCD SCE RESET_B SET_B}

# Clock network: every cell from a clock port through buffers, inverters and clock gates down
# to the clock pins of registers and macros
set clock_cells [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                if {[is_register $inst] || [is_macro $inst]} {
                    if {[[$iterm getMTerm] getName] in $clock_pins} {
                        dict set clock_of [$inst getName] $name
                    }
                    continue
                }
                if {[dict exists $clock_cells [$inst getName]]} continue
                dict set clock_cells [$inst getName] $name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}

# Units: registers by name, in the settings' order; logic by the registers whose data inputs
# it drives, the first unit to reach it taking it
set unit_of [dict create]
foreach {unit patterns} $power_units {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $unit_of $name] || !([is_register $inst] || [is_macro $inst])} continue
        foreach pattern $patterns {
            if {[string match $pattern [plain $name]]} {
                dict set unit_of $name $unit
                break
            }
        }
    }
}
foreach {unit patterns} $power_units {
    set front {}
    dict for {name owner} $unit_of {
        if {$owner eq $unit} {
            lappend front [$block findInst $name]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in [concat $clock_pins $untraced_pins]} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set name [$source getName]
                    if {[dict exists $unit_of $name] || [dict exists $clock_cells $name]} continue
                    if {[is_register $source] || [is_macro $source]} continue
                    dict set unit_of $name $unit
                    lappend next $source
                }
            }
        }
        set front $next
    }
}

# Inserted cells that serve no unit of their own: scan, repair and spare cells by name
proc unit_by_name {inst} {
    set name [$inst getName]
    foreach {unit patterns} $::power_other_units {
        foreach pattern $patterns {
            if {[string match $pattern [plain $name]]} {
                return $unit
            }
        }
    }
    return ""
}

set register_pins [dict create]
set unassigned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[get_lib_cells -quiet [master_of $inst]] eq "" && ![is_macro $inst]} continue
    if {[dict exists $clock_cells $name]} {
        dict set unit_of $name "clock tree"
        continue
    }
    set by_name [unit_by_name $inst]
    if {$by_name ne ""} {
        dict set unit_of $name $by_name
    } elseif {![dict exists $unit_of $name]} {
        dict set unit_of $name other
        incr unassigned
    }
    if {[is_register $inst]} {
        dict set register_pins $name {}
    }
}
puts "power: [dict size $unit_of] cells, [dict size $clock_cells] in the clock tree, $unassigned in no unit"

# The timer's objects of the layout's cells
set layout_name [dict create]
foreach inst [$block getInsts] {
    dict set layout_name [plain [$inst getName]] [$inst getName]
}
set timer_cell [dict create]
foreach inst [get_cells *] {
    dict set timer_cell [dict get $layout_name [plain [get_full_name $inst]]] $inst
}

# One pass of every cell's power: internal, switching, leakage
proc cell_powers {} {
    set powers [dict create]
    foreach inst [get_cells *] {
        set name [dict get $::layout_name [plain [get_full_name $inst]]]
        if {![dict exists $::unit_of $name]} continue
        dict set powers $name [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    }
    return $powers
}

proc add {table key value} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

# Activity of the workload window in this level's scope of the bench. The simulator's file
# holds the nets of each module instance and no cell pins, so every pin of a net takes that
# net's toggle rate and duty.
proc read_net_activity {file scope} {
    set channel [open $file]
    set path {}
    set duration 0
    set nets [dict create]
    set scale 1e-3
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE 1 (ps|ns)\)} $line -> unit]} {
            set scale [expr {$unit eq "ps" ? 1e-3 : 1.0}]
        } elseif {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
            set duration [expr {$duration * $scale}]
        } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend path $name
        } elseif {$line eq ")" && [llength $path] && ![info exists in_net]} {
            set path [lrange $path 0 end-1]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$line eq ")" && [info exists in_net]} {
            unset in_net
        } elseif {[info exists in_net] && [join $path /] eq $scope
                  && [regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> net t0 t1 tx tc]} {
            dict set nets [string map {\\ {}} $net] [list $t1 $tc]
        }
    }
    close $channel
    if {$duration <= 0 || [dict size $nets] == 0} {
        error "power: no activity of $scope in $file"
    }
    set duration_ns $duration
    set annotated 0
    set missing 0
    foreach net [get_nets *] {
        set name [plain [get_full_name $net]]
        if {![dict exists $nets $name]} {
            incr missing
            continue
        }
        lassign [dict get $nets $name] t1 tc
        set density [expr {$tc / $duration_ns}]
        set duty [expr {double($t1) * $scale / $duration_ns}]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        incr annotated
    }
    foreach port [all_inputs] {
        set name [plain [get_full_name $port]]
        if {[dict exists $nets $name]} {
            lassign [dict get $nets $name] t1 tc
            set_power_activity -input_ports $port -density [expr {$tc / $duration_ns}] \
                -duty [expr {double($t1) * $scale / $duration_ns}]
        }
    }
    puts "power: [dict size $nets] nets of $scope over [format %.1f $duration_ns] ns, $annotated annotated, $missing nets of the layout without activity"
    return $missing
}

set missing [read_net_activity $::env(POWER_SAIF) $::env(POWER_SCOPE)]
set full [cell_powers]

# Clock edges that reach each register, against its clock's edges at the port
foreach clock [all_clocks] {
    set root([get_name $clock]) [lindex [get_property [lindex [get_property $clock sources] 0] activity] 0]
}
dict for {name clock} $clock_of {
    set inst [$block findInst $name]
    if {![is_register $inst]} continue
    set pin [lindex [get_pins -of_objects [dict get $timer_cell $name] -filter "is_clock"] 0]
    set unit [dict get $unit_of $name]
    add passed $unit [lindex [get_property $pin activity] 0]
    add possible $unit $root($clock)
}

# Clock pins of registers: their internal power with the data pins held still
dict for {name unused} $register_pins {
    set still_pins {}
    foreach pin [get_pins -of_objects [dict get $timer_cell $name]] {
        if {[get_property $pin lib_pin_name] ni $clock_pins && [get_property $pin direction] ne "internal"} {
            lappend still_pins $pin
        }
    }
    set_power_activity -pins $still_pins -activity 0 -duty 0.5
}
set still [cell_powers]

# Sums by group and unit
set total 0.0
set cells [open $out/instances.tsv w]
puts $cells "instance\tmaster\tunit\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
dict for {name values} $full {
    lassign $values internal switching leakage
    set unit [dict get $unit_of $name]
    set inst [$block findInst $name]
    if {[is_macro $inst] && ![string match $power_sram_pattern [master_of $inst]]} continue
    if {[is_macro $inst]} {
        set kind SRAMs
    } elseif {[dict exists $clock_cells $name]} {
        set kind "clock network"
    } elseif {[is_register $inst]} {
        set kind flip-flops
    } else {
        set kind "other logic"
    }
    set clock_part 0.0
    if {$kind eq "flip-flops"} {
        set clock_part [lindex [dict get $still $name] 0]
        add group "clock network" $clock_part
        add unit_clock $unit $clock_part
    }
    add group $kind [expr {$internal + $switching - $clock_part}]
    add group leakage $leakage
    add unit_power $unit [expr {$internal + $switching + $leakage}]
    set total [expr {$total + $internal + $switching + $leakage}]
    puts $cells [join [list $name [master_of $inst] $unit $kind {*}[lmap value [list $internal $switching $leakage $clock_part] { format %.6f [expr {$value * 1e3}] }]] \t]
}
close $cells

# Hardened blocks below this level, from their own reports of the same window
set blocks 0.0
set block_lines {}
foreach {instance file} [expr {[info exists ::env(POWER_BLOCKS)] ? $::env(POWER_BLOCKS) : {}}] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^total ([0-9.]+) mW$} $text -> value]} {
        error "power: $file has no total"
    }
    if {![regexp -line {^mode (\S+),} $text -> block_mode] || $block_mode ne $mode} {
        error "power: $file is not a report of mode $mode"
    }
    set blocks [expr {$blocks + $value / 1e3}]
    lappend block_lines [format "block %-16s %8.3f mW" $instance $value]
}

set report [open $out/power.txt w]
puts $report "scope $::env(POWER_SCOPE)"
puts $report "mode $mode, clk $clk_period_ns ns"
puts $report [format "total %.3f mW" [expr {($total + $blocks) * 1e3}]]
if {[llength $block_lines]} {
    puts $report [format "own %.3f mW" [expr {$total * 1e3}]]
    puts $report [join $block_lines \n]
}
foreach kind {"clock network" flip-flops "other logic" SRAMs leakage} {
    if {![info exists group($kind)]} {
        set group($kind) 0.0
    }
    puts $report [format "group %-16s %8.3f mW" $kind [expr {$group($kind) * 1e3}]]
}
foreach unit [lsort -unique [dict values $unit_of]] {
    if {![info exists unit_power($unit)]} continue
    set gating "-"
    if {[info exists possible($unit)] && $possible($unit) > 0} {
        set gating [format "%.3f" [expr {$passed($unit) / $possible($unit)}]]
    }
    set clock_part [expr {[info exists unit_clock($unit)] ? $unit_clock($unit) : 0.0}]
    puts $report [format "unit %-26s %8.3f mW  clock pins %7.3f mW  gating %s" \
        $unit [expr {$unit_power($unit) * 1e3}] [expr {$clock_part * 1e3}] $gating]
}
close $report
puts "power: $::env(POWER_SCOPE) [format %.3f [expr {($total + $blocks) * 1e3}]] mW"
