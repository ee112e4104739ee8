# Reset assertion timed through the registers' clear and preset arcs

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set out $::env(CHECK_OUT)
set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set resets $::env(RESET_PORTS)
set outputs_to $::env(RESET_OUTPUTS)
if {$outputs_to ni {budgets level_above}} {
    error "reset timing: unknown RESET_OUTPUTS $outputs_to"
}
if {$mode ni {func func_150 shift}} {
    error "reset timing: unknown RESET_MODE $mode"
}
file mkdir $out

# Names in the verdict lines and files. Those of the functional mode keep the corner alone.
set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]
set tag [join $label _]

# Paths that leave a tile are timed flat, with each tile from its netlist and parasitics. The
# tile's view has no arc from its reset to an output, and only a flat session has the top's
# reset tree, the tile's own tree and clear, the crossing wire in its three pieces and the
# receiver's clock in one path.
set flat_block ""
if {[info exists ::env(RESET_FLAT_BLOCK)]} {
    set flat_block $::env(RESET_FLAT_BLOCK)
    set block_build $::env(RESET_FLAT_BLOCK_DIR)
}
# A derivative level shares its module with the level it derives from, so it gives its own name
set level_name [expr {[info exists ::env(RESET_LEVEL_NAME)] ? $::env(RESET_LEVEL_NAME) : $design}]
set session [expr {$flat_block eq "" ? $level_name : "$level_name flat"}]
set session_file [join $session _]_$tag

# Design as sign-off reads it, or flat as the flat timing check reads it
set libraries [dict get $corner_libs $corner]
if {$flat_block ne ""} {
    set block_view [file normalize $block_build/views/${flat_block}_$corner.lib]
    if {$block_view ni [lmap lib $libraries { file normalize $lib }]} {
        error "reset timing: the $corner libraries of $design hold no view $block_view"
    }
    set libraries [lmap lib $libraries { expr {[file normalize $lib] eq $block_view ? [continue] : $lib} }]
}
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $build/handoff/$design.v
if {$flat_block ne ""} {
    read_verilog $block_build/handoff/$flat_block.v
}
link_design $design
set sdc $build/handoff/${design}_$mode.sdc
if {[info exists ::env(RESET_SDC)]} {
    set sdc $::env(RESET_SDC)
}
if {$flat_block ne ""} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# Both functional modes read hand-off constraints written from one SDC, so a file written at the
# other grade's period would pass unseen
if {[dict exists $mode_periods $mode] && ![info exists ::env(RESET_SDC)]} {
    set period [get_property [get_clocks clk] period]
    if {abs($period - [dict get $mode_periods $mode]) > 0.0005} {
        error "reset timing: $sdc has clk at [format %.3f $period] ns, not the [dict get $mode_periods $mode] ns of $mode"
    }
}
if {$flat_block ne ""} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1

# The timer leaves clear and preset arcs out unless this variable is set. A misspelt name
# would only make a new Tcl variable, so it must exist first.
if {![info exists ::sta_preset_clear_arcs_enabled]} {
    error "reset timing: the timer has no variable sta_preset_clear_arcs_enabled"
}
set ::sta_preset_clear_arcs_enabled 1
read_spef $build/handoff/${design}_$corner.spef
set instances {}
if {$flat_block ne ""} {
    set instances [lmap cell [get_cells -filter "ref_name == $flat_block" *] { get_full_name $cell }]
    if {![llength $instances]} {
        error "reset timing: $design holds no instance of $flat_block"
    }
    foreach instance $instances {
        read_spef -path $instance $block_build/handoff/${flat_block}_$corner.spef
    }
}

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

# What the figures rest on, to read them beside the layout's reset repair. The timer of a level's
# own session takes a port budget's reference register on the path's own side (late in setup) at
# launch and at capture alike, where the layout's timer takes it early at capture.
set spefs [file tail $build/handoff/${design}_$corner.spef]
if {$flat_block ne ""} {
    lappend spefs [file tail $block_build/handoff/${flat_block}_$corner.spef]
}
puts [format "reset timing: %s %s measured on the hand-off netlist%s, %s (clk %.3f ns, propagated clocks and its derates) and the extracted parasitics %s%s" \
    $session $label [expr {$flat_block eq "" ? "" : "s with $flat_block flat"}] [file tail $sdc] \
    [get_property [get_clocks clk] period] [join $spefs " and "] \
    [expr {$flat_block eq "" ? ", with each port budget's reference register on the path's own side at both ends" : ""}]]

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
puts "reset timing: $session $label, [dict size $clears] of $register_count sequential cells with a clear or preset pin"

# Flat: the tile that holds a pin by name, the tiles' clear pins and latches, and the tiles'
# outputs by the leaf pin that drives each
proc block_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return ""
}
set tile_clears {}
set tile_latches {}
set tile_outputs {}
set exits [dict create]
set drivers [dict create]
if {$flat_block ne ""} {
    set tile_clears [lmap pin $clear_pins { expr {[block_of [get_full_name $pin]] ne "" ? $pin : [continue]} }]
    set tile_latches [lmap {latch cell} $latches { expr {[block_of $latch] ne "" ? $cell : [continue]} }]
    foreach instance $instances {
        foreach pin [get_pins $instance/* -filter "direction == output"] {
            lappend tile_outputs $pin
            set net [lindex [get_nets -quiet -of_objects $pin] 0]
            if {$net eq "" || $net eq "NULL"} continue
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {![get_property $other is_hierarchical] && ![get_property $other is_port]
                        && [get_property $other direction] eq "output"} {
                    dict set exits [get_full_name $other] [get_full_name $pin]
                    dict set drivers [get_full_name $pin] $other
                }
            }
            $pins finish
        }
    }
    if {![llength $tile_clears] || ![dict size $exits]} {
        error "reset timing: $session has [llength $tile_clears] clear pins and [dict size $exits] driven outputs in its tiles"
    }
    puts "reset timing: $session $label, [llength $instances] instances of $flat_block, [llength $tile_clears] clear and preset pins in them, [dict size $exits] driven outputs"
}

# A fault setting: the receivers at the top of these tiles' outputs are taken as not held
set not_held_blocks {}
if {[info exists ::env(RESET_NOT_HELD)]} {
    set not_held_blocks $::env(RESET_NOT_HELD)
    foreach instance $not_held_blocks {
        if {$instance ni $instances} {
            error "reset timing: RESET_NOT_HELD names $instance, which is not a flat tile"
        }
    }
    puts "reset timing: receivers at the top of the outputs of [join $not_held_blocks {, }] taken as not held"
}

# Views of hardened blocks: their own run hands over which inputs reach only registers that
# the block's reset holds, and which outputs a reset assertion reaches
set blocks [dict create]
if {$flat_block eq ""} {
    foreach block $synth_blackboxes {
        set file $out/${block}_$tag.boundary
        set channel [open $file]
        set boundary [read $channel]
        close $channel
        foreach key {resets held_inputs outputs} {
            if {![dict exists $boundary $key]} {
                error "reset timing: $file has no $key"
            }
        }
        set block_instances [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]
        if {![llength $block_instances]} {
            error "reset timing: $design holds no instance of $block"
        }
        dict set blocks $block [list $boundary $block_instances]
        puts "reset timing: $block view, [llength $block_instances] instances, run $file"
    }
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

# Pin names of a path from its start, which the timer gives from the end. They come from the
# path itself, because the point objects of earlier paths went stale in the flat session after
# some hundred paths.
proc path_pins {path_end} {
    return [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
}

# The clear or preset pin that a path passes, followed by its register's output
proc clear_arc {path_end} {
    set previous ""
    foreach name [path_pins $path_end] {
        if {$previous ne "" && [string first [dict get $::clear_names $previous]/ $name] == 0} {
            return $previous
        }
        set previous [expr {[dict exists $::clear_names $name] ? $name : ""}]
    }
    return ""
}

# Flat: the tile that a path starts in (at its clear pin or latch) and the tile output by
# which it leaves, or none for a path that starts outside the tiles
proc exit_of {path_end from_block} {
    set previous ""
    foreach name [path_pins $path_end] {
        if {$previous ne "" && [block_of $name] ne $from_block} {
            return [expr {[dict exists $::exits $previous] ? [dict get $::exits $previous] : "?"}]
        }
        set previous [expr {[string match $from_block/* $name] ? $name : ""}]
    }
    return ""
}

set passed 0
set failed 0
proc judge {ok line} {
    incr ::[expr {$ok ? "passed" : "failed"}]
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $::session $line"
}

# Endpoints of some paths by class: timed, held, or an output handed to the level above.
# A row holds the slack, endpoint name, the pin that the path passes (a clear pin or a
# latch), the start object, the endpoint, and in a flat run the tile where the path starts,
# the tile output that it leaves by and the timing of gate inputs.
proc classify {path_ends through from} {
    # Paths first, classes after, so that no other query runs while the paths of a search are read
    set found {}
    foreach path_end $path_ends {
        if {$through eq ""} {
            set via [clear_arc $path_end]
            if {$via eq ""} continue
            set via_pin [dict get $::clear_objects $via]
            set from_block [block_of $via]
        } else {
            set via $through
            set via_pin ""
            set from_block [block_of [lindex $through end]]
        }
        set exit [expr {$from_block eq "" ? "" : [exit_of $path_end $from_block]}]
        lappend found [list [get_property $path_end slack] [get_property $path_end endpoint] $via $via_pin \
            $from_block $exit]
    }
    foreach row $found {
        lassign $row slack endpoint via via_pin from_block exit
        if {[get_property $endpoint is_port] && $::outputs_to eq "level_above"} {
            set class output
        } elseif {$from_block in $::not_held_blocks && [block_of [get_full_name $endpoint]] eq ""} {
            set class timed
        } elseif {[is_held $endpoint]} {
            set class held
        } else {
            set class timed
        }
        dict lappend ::classes $class [list $slack [get_full_name $endpoint] $via $via_pin $from $endpoint \
            $from_block $exit]
    }
}

# Paths from a reset through the clear arcs, by class. In a flat run they are those that leave
# a tile.
proc reach {reset check min_max} {
    set reset_port [get_ports $reset]
    set ::classes [dict create timed {} held {} output {}]
    if {$::flat_block eq ""} {
        classify [find_timing_paths -from $reset_port -through $::clear_pins -path_delay $min_max \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] "" $reset_port
    } else {
        classify [find_timing_paths -from $reset_port -through $::tile_clears -through $::tile_outputs \
            -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] "" $reset_port
    }

    # A path into an open latch goes on from the latch with the time that it borrowed.
    # The timer gives that time from the latest input, the reset's included. In a flat run
    # a tile's own latches count too, and the path from one must leave its tile.
    if {$check eq "setup"} {
        set followed [lmap row [dict get $::classes timed] {
            set instance [get_full_name [get_cells -of_objects [lindex $row 5]]]
            expr {[dict exists $::latches $instance] ? $instance : [continue]}
        }]
        if {[llength $::tile_latches]} {
            foreach path_end [find_timing_paths -from $reset_port -through $::tile_clears -to $::tile_latches \
                    -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
                lappend followed [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
            }
        }
        foreach latch [lsort -unique $followed] {
            set cell [dict get $::latches $latch]
            set through [expr {[block_of $latch] eq "" ? {} : [list -through $::tile_outputs]}]
            classify [find_timing_paths -from $cell {*}$through -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack] "latch $latch" $cell
        }
    }
    foreach class {timed held output} {
        dict set ::classes $class [lsort -real -index 0 [dict get $::classes $class]]
    }
    return $::classes
}

# Held registers of each reset
set held_by [dict create]
foreach reset $resets {
    if {[get_ports -quiet $reset] eq ""} {
        error "reset timing: $design has no port $reset"
    }
    held_state $reset
    if {![dict size $held]} {
        error "reset timing: $reset held low asserts no clear or preset pin"
    }
    puts "reset timing: $reset holds [dict size $held] registers and [llength $asserted_blocks] block resets"

    # Flat: tile outputs driven from a register that the reset clears, and their receivers
    # outside the tile (diodes left out), which the paths found must cover
    set reached [dict create]
    dict for {output driver} $drivers {
        foreach start [get_fanin -to $driver -flat -startpoints_only] {
            if {![get_property $start is_port] && [dict exists $held [get_full_name [get_cells -of_objects $start]]]} {
                dict set reached $output [lmap load [get_fanout -from $driver -flat -endpoints_only] {
                    if {[string match [block_of $output]/* [get_full_name $load]]
                        || ![llength [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]} continue
                    get_full_name $load
                }]
                break
            }
        }
    }
    if {$flat_block ne ""} {
        set receivers [lsort -unique [concat {*}[dict values $reached]]]
        puts "reset timing: $reset reaches [dict size $reached] tile outputs through the clears, with [llength $receivers] receivers outside their tiles"
    }
    dict set held_by $reset [list $held $held_block_pins $asserted_blocks $reached]
}

# Paths of each reset and check. A flat run takes the inputs of a gate as switching together,
# then alone, as the flat timing check does, and the worse of the two counts at each endpoint.
set passes [expr {$flat_block eq "" ? {alone} : {together alone}}]
set searched [dict create]
foreach inputs $passes {
    if {$inputs eq "alone" && $flat_block ne ""} {
        source $::env(RESET_SINGLE_INPUTS)
    }
    foreach reset $resets {
        lassign [dict get $held_by $reset] held held_block_pins asserted_blocks
        set gates [dict create]
        foreach check {setup hold} min_max {max min} {
            set classes [reach $reset $check $min_max]
            dict set searched $reset $check $inputs $classes

            # The worst path that counts, or else the worst held one, in full
            set timed [dict get $classes timed]
            set shown [expr {[llength $timed] ? [lindex $timed 0] : [lindex [dict get $classes held] 0]}]
            if {[llength $shown]} {
                lassign $shown slack endpoint_name via via_pin from endpoint
                puts "reset timing: worst $check path of $reset ([expr {[llength $timed] ? "timed" : "held"}][expr {$flat_block eq "" ? "" : ", inputs $inputs"}])"
                set through [expr {$via_pin eq "" ? {} : [list -through $via_pin]}]
                report_checks -from $from {*}$through -to $endpoint -path_delay $min_max -format full \
                    -fields {input_pins fanout cap slew} -digits 3
            }
        }
    }
}

set boundary [dict create resets $resets held_inputs {} outputs {}]
set report [open $out/$session_file.report w]
foreach reset $resets {
    lassign [dict get $held_by $reset] held held_block_pins asserted_blocks reached
    set gates [dict create]
    foreach check {setup hold} {

        # The worst row of each endpoint, and of each latch that it follows, over the timings of
        # gate inputs
        set classes [dict create]
        foreach class {timed held output} {
            set rows [lsort -real -index 0 [concat {*}[lmap inputs $passes {
                lmap row [dict get $searched $reset $check $inputs $class] { linsert $row end $inputs }
            }]]]
            set worst [dict create]
            foreach row $rows {
                set key [list [lindex $row 1] [expr {[string match "latch *" [lindex $row 2]] ? [lindex $row 2] : ""}]]
                if {![dict exists $worst $key]} {
                    dict set worst $key $row
                }
            }
            dict set classes $class [dict values $worst]
        }
        foreach class {timed held output} {
            foreach row [dict get $classes $class] {
                lassign $row slack endpoint_name via - - - from_block exit inputs
                set leaving [expr {$flat_block eq "" ? "" : ", from $from_block by $exit, inputs $inputs"}]
                puts $report [format "%-6s %-9s %-5s %8.3f  %s  (through %s%s)" $class $reset $check $slack \
                    $endpoint_name $via $leaving]
            }
        }
        set counts [lmap class {timed held output} { llength [dict get $classes $class] }]
        set total [tcl::mathop::+ {*}$counts]
        puts "reset timing: $reset $check, $total endpoints reached: [join [lmap class {timed held output} count $counts { string cat "$count $class" }] {, }]"
        foreach class {held output} {
            set rows [dict get $classes $class]
            if {[llength $rows]} {
                lassign [lindex $rows 0] slack endpoint_name
                puts [format "reset timing: %s %s worst %s endpoint %.3f ns at %s" $reset $check $class $slack $endpoint_name]
            }
        }
        set ports [lmap row [dict get $classes timed] { expr {[get_property [lindex $row 5] is_port] ? $row : [continue]} }]
        if {[llength $ports]} {
            lassign [lindex [lsort -real -index 0 $ports] 0] slack endpoint_name
            puts [format "reset timing: %s %s %s worst port %.3f ns at %s" $reset $check $label $slack $endpoint_name]
        }

        # Flat: paths by the tile where they start, and receivers of the tile outputs that no
        # path reached
        set rows [concat {*}[dict values $classes]]
        set receiver_count [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
        foreach instance $instances {
            set started [lmap row $rows { expr {[lindex $row 6] eq $instance ? $row : [continue]} }]
            set held_count [llength [lmap row $started { expr {$row in [dict get $classes held] ? 1 : [continue]} }]]
            set outputs [llength [lmap output [dict keys $reached] { expr {[string match $instance/* $output] ? 1 : [continue]} }]]
            puts "reset timing: $reset $check out of $instance by $outputs outputs, [llength $started] paths, $held_count to held receivers"
        }
        set missed {}
        if {$flat_block ne ""} {
            set ends [dict create]
            foreach row $rows {
                dict set ends [lindex $row 1] 1
            }
            dict for {output loads} $reached {
                foreach load $loads {
                    if {![dict exists $ends $load]} {
                        lappend missed "$output to $load"
                    }
                }
            }
        }

        # Outputs of a block go to the level above, which checks their receivers
        foreach row [dict get $classes output] {
            lassign $row slack endpoint_name
            if {![dict exists $boundary outputs $reset $endpoint_name $check]} {
                dict set boundary outputs $reset $endpoint_name $check $slack
            }
        }

        set timed [dict get $classes timed]
        if {!$total} {
            judge 0 [expr {$flat_block eq "" ? "$reset $check $label: no path through a clear or preset arc"
                : "$reset $check $label: no path leaves a tile through a clear or preset arc"}]
        } elseif {[llength $missed]} {
            judge 0 "$reset $check $label: [llength $missed] receivers of tile outputs without a path ([join [lrange $missed 0 2] {, }])"
        } elseif {![llength $timed] && $flat_block ne ""} {
            judge 1 "$reset $check $label: $total paths out of the tiles by [dict size $reached] tile outputs to $receiver_count receivers, every one held by $reset"
        } elseif {![llength $timed]} {
            judge 1 "$reset $check $label: every endpoint is a register that $reset holds, or an output"
        } else {
            lassign [lindex $timed 0] slack endpoint_name via
            set failing [llength [lmap row $timed { expr {[lindex $row 0] < 0 ? 1 : [continue]} }]]
            judge [expr {$slack >= 0}] [format "%s %s %s: worst %.3f ns at %s, through %s, %d of %d endpoints failing" \
                $reset $check $label $slack $endpoint_name $via $failing [llength $timed]]
            if {$flat_block ne ""} {
                puts "reset timing: $reset $check $label, $total paths out of the tiles by [dict size $reached] tile outputs to $receiver_count receivers, [llength $timed] timed"
            }
            foreach row [lrange $timed 1 [expr {min($failing, 10) - 1}]] {
                lassign $row slack endpoint_name via
                puts [format "failing   %-5s %8.3f  %s  (through %s)" $check $slack $endpoint_name $via]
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
    # for them, so this level can't time them, and every receiver must be held. The flat run
    # times them.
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
            $reset $label [dict size [dict get $block_outputs $block_reset]] $instance $receivers [llength $open] \
            [expr {[llength $open] ? " ([join [lrange $open 0 2] {, }])" : ""}]]
    }
}
close $report

if {$outputs_to eq "level_above"} {
    set channel [open $out/${design}_$tag.boundary w]
    puts $channel $boundary
    close $channel
    dict for {reset ports} [dict get $boundary outputs] {
        set setups [lmap {name row} $ports { expr {[dict exists $row setup] ? [list $name [dict get $row setup]] : [continue]} }]
        set worst [lindex [lsort -real -index 1 $setups] 0]
        puts [format "reset timing: %s %s reaches %d outputs, worst setup %.3f ns against the budget at %s, judged at the level above" \
            $design $reset [dict size $ports] [lindex $worst 1] [lindex $worst 0]]
    }
}
puts "reset timing: $session $label, $passed passed, $failed failed (all endpoints in $out/$session_file.report)"
exit [expr {$failed ? 1 : 0}]
