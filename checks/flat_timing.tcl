# The block timed flat, each tile from its routed netlist and parasitics, against its views

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set out $::env(CHECK_OUT)
set side $::env(FLAT_SIDE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set block $::env(FLAT_BLOCK)
set block_build $::env(FLAT_BLOCK_DIR)
set block_view [file normalize $block_build/views/${block}_$corner.lib]
if {$mode ni {func func_150 shift}} {
    error "flat timing: unknown mode $mode"
}
file mkdir $out

# Names in the verdict lines and files. Those of the functional mode keep the corner alone.
set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]
set tag [join $label _]

# Flat and model-based timing differ by the tiles' views alone. A path that crosses from one
# tile into the next meets two view arcs (clock to output, then setup or hold), and the model
# check finds each within 20 ps of the extracted tile under the top's drivers. We allow 50 ps,
# the views' own allowance for one arc, so both arcs fit, and a larger gap means that the
# views no longer describe the tile as it sits in the block. On the routed block the largest
# gap was 12 ps (feed_start, the largest tile pin).
set agreement 0.050

# Libraries: the flat run takes the tile from its netlist, the model-based run from its view
set libraries [dict get $corner_libs $corner]
if {[lsearch -exact [lmap lib $libraries { file normalize $lib }] $block_view] < 0} {
    error "flat timing: the $corner libraries of $design hold no view $block_view"
}
foreach lib $libraries {
    if {$side eq "flat" && [file normalize $lib] eq $block_view} continue
    read_liberty $lib
}
read_verilog $build/handoff/$design.v
if {$side eq "flat"} {
    read_verilog $block_build/handoff/$block.v
} elseif {$side ne "model"} {
    error "flat timing: unknown side $side"
}
link_design $design

# The hand-off SDC holds the reference pins that the top's layout chose, so both runs time the
# ports against the same register. Parasitics come after the constraints, as in sign-off.
set sdc $build/handoff/${design}_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc

# Both functional modes read hand-off constraints written from one SDC, so a file written at the
# other grade's period would pass unseen
if {[dict exists $mode_periods $mode] && ![info exists ::env(FLAT_SDC)]} {
    set period [get_property [get_clocks clk] period]
    if {abs($period - [dict get $mode_periods $mode]) > 0.0005} {
        error "flat timing: $sdc has clk at [format %.3f $period] ns, not the [dict get $mode_periods $mode] ns of $mode"
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $build/handoff/${design}_$corner.spef
set instances [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]
if {![llength $instances]} {
    error "flat timing: $design holds no instance of $block"
}
if {$side eq "flat"} {
    foreach instance $instances {
        read_spef -path $instance $block_build/handoff/${block}_$corner.spef
    }
}

# Every driver with a load is annotated in full, across the tile boundaries too. Outputs that
# nothing reads (spare SRAM data bits, the last tile's chain outputs) have no wire to extract.
proc has_loads {pin} {
    set net [lindex [get_nets -of_objects $pin] 0]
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
    error "flat timing: unparsed annotation report: $text"
}
set unloaded 0
set faults {}
foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports [string trim $name]]]
    }
    if {[has_loads $pin]} {
        lappend faults [string trim $name]
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $faults] != $unannotated} {
    error "flat timing: unparsed annotation report: $text"
}
set annotation [list $unloaded $faults $partial]
puts "flat timing: $side $label, [llength $instances] instances of $block, [llength $faults] drivers with loads unannotated, $partial partially annotated, $unloaded without loads"

# Leaf pins that load a pin's net on the far side of it (inside the tile for an input, outside
# for an output), and its driver
proc far_loads {pin net instance} {
    set inside [expr {[get_property $pin direction] eq "input"}]
    set loads {}
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_property $other is_hierarchical] || [sta::pin_sim_logic_value $other] in {0 1}} continue
        set name [get_full_name $other]
        set direction [get_property $other direction]
        set is_port [get_property $other is_port]
        if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
            set driver $name
            continue
        }
        if {[string match $instance/* $name] == $inside} {
            lappend loads $other
        }
    }
    $pins finish
    return [list $driver $loads]
}

# The tile instance that holds a pin or port, by name, or none
proc block_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return ""
}

# The worst path through a pin. The slack kept at a pin inside a tile can't serve: it may carry
# the clock reconvergence credit of the tile's own paths to the same endpoints, which a path
# from the next tile doesn't share (48 ps too good on one hop in OpenSTA).
proc through_slack {pin min_max} {
    set found Inf
    foreach path_end [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1] {
        set found [expr {min($found, [get_property $path_end slack])}]
    }
    return $found
}

# Tile pins by kind: chain hops from the tile before, the feeder stream, the reset, scan, and
# the chain's ends at the top
set crossing_pins [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set net [lindex [get_nets -of_objects $pin] 0]
        if {$net eq ""} continue
        lassign [far_loads $pin $net $instance] driver loads
        if {![llength $loads] || [lsearch -exact [lmap load $loads { sta::is_clock $load }] 1] >= 0} continue
        set port [lindex [split [get_full_name $pin] /] end]
        set from_block [expr {[block_of $driver] ni [list "" $instance]}]
        set to_blocks [expr {"" ni [lmap load $loads { block_of [get_full_name $load] }]}]
        if {[string match rst_n $port]} {
            set category reset
        } elseif {[string match feed_* $port]} {
            set category feeder
        } elseif {[string match scan_* $port]} {
            set category scan
        } elseif {[get_property $pin direction] eq "input" && $from_block} {
            set category hop
        } elseif {[get_property $pin direction] eq "output" && $to_blocks} {
            # the receiving tile's input counts this hop
            continue
        } else {
            set category top
        }
        dict set crossing_pins [get_full_name $pin] [list $pin $category $from_block]
    }
}

# WNS and TNS, the worst slack of the top's own endpoints and of those inside the tiles, and
# the slack through every tile pin
proc measure {} {
    set pins [dict create]
    dict for {name row} $::crossing_pins {
        lassign $row pin category
        dict set pins $name [list $category [through_slack $pin max] [through_slack $pin min]]
    }
    set groups {top {Inf Inf} tiles {Inf Inf}}
    foreach endpoint [sta::endpoints] {
        set group [expr {[block_of [get_full_name $endpoint]] eq "" ? "top" : "tiles"}]
        lassign [dict get $groups $group] setup hold
        dict set groups $group [list [expr {min($setup, [get_property $endpoint slack_max])}] \
            [expr {min($hold, [get_property $endpoint slack_min])}]]
    }
    set summary [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]

    # Flat: every latch, by the worst path into it, through it or out of it
    set latches [dict create]
    if {$::side eq "flat"} {
        foreach cell [all_registers -cells -level_sensitive] {
            set worst {Inf Inf}
            foreach pin [get_pins -of_objects $cell] {
                if {[sta::is_clock $pin]} continue
                set worst [list [expr {min([lindex $worst 0], [through_slack $pin max])}] \
                    [expr {min([lindex $worst 1], [through_slack $pin min])}]]
            }
            dict set latches [get_full_name $cell] $worst
        }
    }
    return [list summary $summary groups $groups pins $pins latches $latches]
}

# The router's timer lets inputs of a gate that switch together speed it up on hold paths,
# which no timing view can show, since a view times each input alone, and which sign-off's
# timer doesn't model. The flat run is judged both ways, and compared with the views with
# each input alone. The model-based run takes each input alone from the start.
if {$side eq "flat"} {
    set joint [measure]
}
source $::env(FLAT_SINGLE_INPUTS)
set timing [measure]
dict set timing annotation $annotation
set channel [open $out/${design}_${tag}_$side.timing w]
puts $channel $timing
close $channel
set summary [dict get $timing summary]
set groups [dict get $timing groups]
set pins [dict get $timing pins]
puts [format "flat timing: %s %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d tile pins timed" \
    $side $label {*}[dict values $summary] [dict size $pins]]
if {$side eq "model"} {
    exit 0
}

# Paths of the worst crossings, for the log
set crossings [lsort -real -index 1 [lmap {name row} $pins { list $name [lindex $row 1] [lindex $row 2] }]]
report_checks -through [get_pins [lindex $crossings 0 0]] -path_delay max -digits 3
report_checks -through [get_pins [lindex [lsort -real -index 2 $crossings] 0 0]] -path_delay min -digits 3

# Comparison with the model-based run
set channel [open $out/${design}_${tag}_model.timing]
set model [read $channel]
close $channel
set passed 0
set failed 0
proc judge {ok line} {
    incr ::[expr {$ok ? "passed" : "failed"}]
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $line"
}
foreach run {flat model-based} parasitics [list $annotation [dict get $model annotation]] {
    lassign $parasitics unloaded faults partial
    judge [expr {![llength $faults] && !$partial}] [format "%s %s parasitics: %d drivers with loads unannotated%s, %d partially" \
        $label $run [llength $faults] [expr {[llength $faults] ? " ([join [lrange $faults 0 3] {, }])" : ""}] $partial]
}
set flat_summary $summary
set joint_summary [dict get $joint summary]
set model_summary [dict get $model summary]
foreach check {setup hold} index {0 1} {
    foreach inputs {together alone} run_summary [list $joint_summary $flat_summary] {
        set flat_wns [dict get $run_summary ${check}_wns]
        judge [expr {$flat_wns >= 0}] [format "%s %s flat WNS %.3f ns, TNS %.3f ns, inputs %s (model-based %.3f ns, %.3f ns)" \
            $label $check $flat_wns [dict get $run_summary ${check}_tns] $inputs \
            [dict get $model_summary ${check}_wns] [dict get $model_summary ${check}_tns]]
    }

    # The model-based run sees no path inside a tile, so its WNS is held against the flat
    # paths that it also times: those of the top's own endpoints and those into the tiles
    set shared [lindex [dict get $groups top] $index]
    dict for {name row} $pins {
        set shared [expr {min($shared, [lindex $row [expr {$index + 1}]])}]
    }
    dict set shared_wns $check $shared
    set model_wns [dict get $model_summary ${check}_wns]
    judge [expr {abs($shared - $model_wns) <= $agreement}] [format \
        "%s %s WNS of the paths that both runs time: flat %.3f ns, model-based %.3f ns, difference %+.3f ns (endpoints inside the tiles %.3f ns)" \
        $label $check $shared $model_wns [expr {$shared - $model_wns}] [lindex [dict get $groups tiles] $index]]
}

# The top's own run, whose last stage times the block with the views at both corners in one
# session. Like the model-based run it sees no path inside a tile, so it is held against the
# same flat paths. A top changed after its fill stage names its last stage and log in
# FLAT_STAGE. The layout times the functional modes alone, at its own corners. Its stage line
# is at the 150 MHz grade, and the line of the same stage with _func after it at 140 MHz.
if {$mode in {func func_150} && $corner in $layout_corners} {
    set stage 14_fill
    set stage_log $build/logs/14_fill.log
    if {[info exists ::env(FLAT_STAGE)]} {
        lassign $::env(FLAT_STAGE) stage stage_log
    }
    if {$mode eq "func"} {
        append stage _func
    }
    set channel [open $stage_log]
    set log [read $channel]
    close $channel
    if {![regexp -line "^timing: $stage $corner setup WNS (\\S+) ns, TNS (\\S+) ns, hold WNS (\\S+) ns\$" $log \
            -> own_setup own_tns own_hold]} {
        error "flat timing: $stage_log has no $stage $corner timing line"
    }
    foreach check {setup hold} own [list $own_setup $own_hold] {
        set flat_wns [dict get $shared_wns $check]
        judge [expr {abs($flat_wns - $own) <= $agreement}] [format \
            "%s %s WNS of the paths that both time, flat %.3f ns, the top's own run %.3f ns, difference %+.3f ns" \
            $label $check $flat_wns $own [expr {$flat_wns - $own}]]
    }
} else {
    puts "flat timing: $label, not compared with the top's own run, which times the functional mode at [join $layout_corners { and }] only"
}

# Scan hops from tile to tile, and the lockup latches of the tiles and the top, judged on the
# flat run alone. The views give a tile's lockup latch as a flip-flop on the falling edge, so
# the model-based run sees neither time borrowed there nor a path inside a tile.
set hops [lmap {name row} $crossing_pins { expr {[lindex $row 1] eq "scan" && [lindex $row 2] ? $name : [continue]} }]
set latch_names [dict keys [dict get $timing latches]]
foreach kind {hops latches} count [list [llength $hops] [llength $latch_names]] {
    if {!$count} {
        judge 0 "$label no [expr {$kind eq "hops" ? "scan hop between tiles" : "lockup latch"}] found"
        continue
    }
    set worst {}
    foreach check {setup hold} index {0 1} {
        set found {Inf ""}
        foreach run [list $joint $timing] {
            foreach name [expr {$kind eq "hops" ? $hops : $latch_names}] {
                set slack [expr {$kind eq "hops" ? [lindex [dict get $run pins $name] [expr {$index + 1}]]
                    : [lindex [dict get $run latches $name] $index]}]
                if {$slack < [lindex $found 0]} {
                    set found [list $slack $name]
                }
            }
        }
        lappend worst {*}$found
    }
    lassign $worst setup setup_at hold hold_at
    judge [expr {$setup >= 0 && $hold >= 0 && $setup != Inf && $hold != Inf}] [format \
        "%s %d %s: setup worst %.3f ns at %s, hold worst %.3f ns at %s, inputs together and alone" $label $count \
        [expr {$kind eq "hops" ? "scan hops between tiles" : "lockup latches"}] $setup $setup_at $hold $hold_at]
}

# Every crossing of a tile boundary, and the worst of each kind
set model_pins [dict get $model pins]
set rows {}
dict for {name row} $pins {
    lassign $row category setup hold
    if {![dict exists $model_pins $name]} {
        judge 0 "$label $name is timed flat only"
        continue
    }
    lassign [dict get $model_pins $name] - model_setup model_hold
    foreach check {setup hold} value [list $setup $hold] reference [list $model_setup $model_hold] {
        if {($value == Inf) != ($reference == Inf)} {
            judge 0 "$label $check through $name is timed in one run only (flat $value, model-based $reference)"
        } elseif {$value != Inf} {
            lappend rows [list $category $check $name $value $reference [expr {$value - $reference}]]
        }
    }
}
dict for {name row} $model_pins {
    if {![dict exists $pins $name]} {
        judge 0 "$label $name is timed in the model-based run only"
    }
}
set misses [lmap row $rows { expr {abs([lindex $row 5]) > $agreement ? $row : [continue]} }]
judge [expr {![llength $misses]}] [format "%s %d crossings of tile pins within %.0f ps of the model-based run, %d beyond" \
    $label [expr {[llength $rows] - [llength $misses]}] [expr {$agreement * 1000}] [llength $misses]]
foreach ranked [lrange [lsort -real -decreasing -index 0 [lmap row $misses { list [expr {abs([lindex $row 5])}] $row }]] 0 9] {
    lassign [lindex $ranked 1] category check name value reference difference
    puts [format "beyond    %-6s %-5s %-36s %7.3f %7.3f %+7.3f" $category $check $name $value $reference $difference]
}
set joint_pins [dict get $joint pins]
set effects [lmap {name row} $pins {
    lassign $row category setup hold
    lassign [dict get $joint_pins $name] - joint_setup joint_hold
    expr {$hold == Inf ? [continue] : [list [expr {$joint_hold - $hold}] $category $name $joint_hold $hold]}
}]
foreach effect [lrange [lsort -real -index 0 $effects] 0 2] {
    lassign $effect change category name joint_hold hold
    puts [format "flat timing: %s inputs together change hold through %s (%s) by %+.3f ns, to %.3f ns" \
        $label $name $category $change $joint_hold]
}
puts "flat timing: $label worst crossings by kind, inputs alone (slack in ns: flat, model-based, difference)"
foreach category {hop feeder reset top scan} {
    foreach check {setup hold} {
        set kind [lmap row $rows { expr {[lindex $row 0] eq $category && [lindex $row 1] eq $check ? $row : [continue]} }]
        foreach row [lrange [lsort -real -index 3 $kind] 0 2] {
            lassign $row - - name value reference difference
            puts [format "crossing  %-6s %-5s %-36s %7.3f %7.3f %+7.3f" $category $check $name $value $reference $difference]
        }
    }
}
puts "flat timing: $label $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
