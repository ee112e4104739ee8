# Holds a placed database and the flow's settings to the floorplan and scan targets of its level.
# Environment: CHECK_TARGETS (targets file), CHECK_DB (database), LEVEL_SETTINGS (flow settings),
# and ROUTED_DB (routed database) for a level whose spares are also held on the routed layout.
# Prints one line per check and ends with "N passed, N failed"; exits 1 on any failure.

source $::env(LEVEL_SETTINGS)
source $::env(CHECK_TARGETS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set passed 0
set failed 0

proc report {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Utilization of the rows by standard cells, fill and decap aside, with the rows under
# placement blockages taken out. Rows are cut under macros, so the free core is what the
# rows cover.
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set row_area 0.0
set blocked_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        set blocked_area [expr {$blocked_area + [um [overlap [$box xMin] [$box xMax] [$blocked xMin] [$blocked xMax]]] \
            * [um [overlap [$box yMin] [$box yMax] [$blocked yMin] [$blocked yMax]]]}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($row_area - $blocked_area)}]
lassign $target_utilization low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the free core, %.0f of %.0f um2 (target %.1f to %.1f%%)" $utilization $cell_area \
        [expr {$row_area - $blocked_area}] $low $high]

# A level sized from a utilization starts the core at the target; a level whose outline its own
# script draws names that script
if {[info exists target_floorplan_script]} {
    set script [expr {[info exists floorplan_script] ? $floorplan_script : "none"}]
    report settings/floorplan [expr {$script eq $target_floorplan_script}] \
        "flow draws the outline with $script (target $target_floorplan_script)"
} else {
    report settings/utilization [expr {abs($core_utilization - $target_start_utilization) < 1e-6}] \
        "flow sizes the core for $core_utilization (target $target_start_utilization)"
    # The floorplan stage keeps the starting utilization that it printed in the database
    set property [odb::dbDoubleProperty_find $block start_utilization]
    if {$property eq "NULL"} {
        report start_utilization 0 "no starting utilization in the database"
    } else {
        set start [$property getValue]
        lassign $target_start_range low high
        report start_utilization [expr {$start >= $low && $start <= $high}] \
            [format "cell area with scan flip-flops counted is %.2f%% of the core at the floorplan (target %.1f to %.1f%%)" \
                $start $low $high]
    }
}

# Outline of a level drawn for a slot: a rectangle within the slot, at the size that its floorplan
# script derives. The script runs here up to its initialize_floorplan, which takes the die area in
# place of drawing it, so the size comes from the masters as the flow reads them.
if {[info exists target_outline_slot]} {
    lassign $target_outline_slot slot_width slot_height
    set outline [$block getDieArea]
    set width [um [$outline dx]]
    set height [um [$outline dy]]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength $points] > 4 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    report outline/shape [expr {[llength $points] == 4}] "die outline with [llength $points] corners (a rectangle has 4)"

    rename initialize_floorplan flow_initialize_floorplan
    proc initialize_floorplan {args} {
        set ::derived_die [dict get $args -die_area]
        return -code return
    }
    set derived_die {}
    if {[catch {source $target_floorplan_script} message]} {
        set derived_die {}
        puts "floorplan script: $message"
    }
    rename initialize_floorplan {}
    rename flow_initialize_floorplan initialize_floorplan
    if {[llength $derived_die] != 4} {
        report outline/width 0 "$target_floorplan_script derived no die area"
        report outline/height 0 "$target_floorplan_script derived no die area"
    } else {
        lassign $derived_die x0 y0 x1 y1
        set derived_width [expr {$x1 - $x0}]
        set derived_height [expr {$y1 - $y0}]
        report outline/width [expr {$width <= $slot_width && abs($width - $derived_width) * $dbu < 1}] \
            [format "%.2f um (slot at most %.2f, %s derives %.2f)" $width $slot_width $target_floorplan_script $derived_width]
        report outline/height [expr {$height <= $slot_height && abs($height - $derived_height) * $dbu < 1}] \
            [format "%.2f um (slot at most %.2f, %s derives %.2f)" $height $slot_height $target_floorplan_script $derived_height]
    }
}

# Pin sides and offsets
proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return [lindex $boxes 0]
}

# Edges of the die outline, each with its side: the outer edges by the outline's extent, and
# inner edges (a notch) named notch_SIDE where inner_edges gives their coordinate, in microns
# or as a figure that the floorplan recorded on the block
proc figure {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    set property [odb::dbDoubleProperty_find $::block $value]
    if {$property eq "NULL"} {
        puts "FAIL  pins: the floorplan recorded no figure $value"
        exit 1
    }
    return [$property getValue]
}
set die [$block getDieArea]
set corners [lmap point [[$block getDieAreaPolygon] getPoints] { list [lindex $point 0] [lindex $point 1] }]
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
set outer_edges {}
set notch_edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start xa ya
    lassign $end xb yb
    if {$xa == $xb} {
        set edge [list vertical $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
        set side [expr {$xa == [$die xMin] ? "west" : ($xa == [$die xMax] ? "east" : "")}]
    } else {
        set edge [list horizontal $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
        set side [expr {$ya == [$die yMin] ? "south" : ($ya == [$die yMax] ? "north" : "")}]
    }
    if {$side ne ""} {
        lappend outer_edges $side $edge
        continue
    }
    set side inner
    foreach {notch coordinate} $inner_edges {
        set direction [expr {$notch in {west east} ? "vertical" : "horizontal"}]
        if {$direction eq [lindex $edge 0] && abs([lindex $edge 1] - round([figure $coordinate] * $dbu)) <= 1} {
            set side notch_$notch
        }
    }
    lappend notch_edges $side $edge
}
set ordered_edges {}
foreach side {west east south north} {
    foreach {edge_side edge} $outer_edges {
        if {$edge_side eq $side} {
            lappend ordered_edges $side $edge
        }
    }
}
lappend ordered_edges {*}$notch_edges

proc pin_side {box} {
    lassign $box x0 y0 x1 y1
    foreach {side edge} $::ordered_edges {
        lassign $edge direction at low high
        if {$direction eq "vertical" && $x0 <= $at && $x1 >= $at && $y1 >= $low && $y0 <= $high} {
            return $side
        }
        if {$direction eq "horizontal" && $y0 <= $at && $y1 >= $at && $x1 >= $low && $x0 <= $high} {
            return $side
        }
    }
    return inside
}

set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_bterms $bterm
}
foreach {pattern side} $target_pin_sides {
    set wrong {}
    set count 0
    foreach bterm $signal_bterms {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        set box [pin_box $bterm]
        if {$box eq "" || [pin_side $box] ne $side} {
            lappend wrong "[$bterm getName]:[expr {$box eq {} ? {unplaced} : [pin_side $box]}]"
        }
    }
    report pins/$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins, expected on the $side edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

foreach {input_pattern output_pattern} $target_pin_pairs {
    set wrong {}
    set count 0
    foreach bterm $signal_bterms {
        set name [$bterm getName]
        if {![string match $input_pattern $name]} continue
        set partner [$block findBTerm [string map [list [string trimright $input_pattern *] [string trimright $output_pattern *]] $name]]
        incr count
        if {$partner eq "NULL"} {
            lappend wrong "$name:no partner"
            continue
        }
        set a [pin_box $bterm]
        set b [pin_box $partner]
        if {$a eq "" || $b eq "" || [lindex $a 1] != [lindex $b 1] || [lindex $a 3] != [lindex $b 3] || [lindex $a 4] ne [lindex $b 4]} {
            lappend wrong $name
        }
    }
    report offsets/$input_pattern [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pairs at identical offsets and layer[expr {[llength $wrong] ? ", differ: [lrange $wrong 0 4]" : ""}]"
}

# Routing layers: signal pins and the flow's signal layers stay at or below the top layer
set top_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm $signal_bterms {
    set box [pin_box $bterm]
    if {$box ne "" && [[[$block getTech] findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
    }
}
report layers/pins [expr {[llength $high] == 0}] "signal pins at or below $target_top_layer[expr {[llength $high] ? ", above: [lrange $high 0 4]" : ""}]"
report layers/settings [expr {[lindex [split $signal_layers -] end] eq $target_top_layer}] \
    "flow routes signals on $signal_layers (top layer $target_top_layer)"

# Power grid layers: straps and supply pins where the floorplan puts them
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
            dict set grid_layers "$layer $direction" 1
        }
    }
}
foreach entry $target_grid_layers {
    report grid/[join $entry /] [dict exists $grid_layers $entry] "supply wires on [join $entry { }]"
}
foreach layer $target_no_grid_layers {
    set found [expr {[dict exists $grid_layers "$layer horizontal"] || [dict exists $grid_layers "$layer vertical"]}]
    report grid/no_$layer [expr {!$found}] "no supply wires on $layer"
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
report grid/supply_pins [expr {[lsort [dict keys $supply_pin_layers]] eq [lsort $target_supply_pin_layers]}] \
    "supply pins on [lsort [dict keys $supply_pin_layers]] (target $target_supply_pin_layers)"

# Macros: orientation, and the channels between neighbours
foreach {pattern orientation} $target_macro_orientations {
    set wrong {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        incr count
        if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName]:[$inst getOrient]/[$inst getPlacementStatus]"
        }
    }
    report macros/$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count fixed in $orientation[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
}
if {[llength $target_channel_row]} {
    lassign $target_channel_row pattern widest
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set channels {}
    set blocked {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] left_x0 left_x1 left_y0 left_y1
        lassign [lindex $boxes $i] right_x0 right_x1 right_y0 right_y1
        lappend channels [format %.1f [um [expr {$right_x0 - $left_x1}]]]
        # A channel carries no cell of the top: a placement blockage must cover it over the
        # height that both neighbours share
        set y0 [expr {max($left_y0, $right_y0)}]
        set y1 [expr {min($left_y1, $right_y1)}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= $left_x1 && [$box xMax] >= $right_x0 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        lappend blocked $covered
    }
    set widest_seen [tcl::mathfunc::max {*}$channels]
    report channels/width [expr {$widest_seen <= $widest}] "channels $channels um (at most $widest)"
    report channels/keepout [expr {[lsearch $blocked 0] < 0}] "placement blockage over every channel ($blocked)"
}

# Scan: every flip-flop is a scan flip-flop with its enable on the scan enable port. Spare
# flip-flops (spare_*) are on the chains where the level places its spares by unit, and on
# none otherwise.
set spares_chained [info exists spare_units]
set plain {}
set unlinked {}
set scan_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && !$spares_chained} continue
    if {[string match sg13g2_dfrbp* $name]} {
        lappend plain [$inst getName]
    }
    if {[string match sg13g2_sdfrbp* $name]} {
        incr scan_count
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || ![string match $scan_enable_port* [$net getName]]} {
            # a buffered enable keeps the port's name as a prefix, or reaches it through buffers
            set source $net
            set ok 0
            for {set hop 0} {$hop < 40 && $source ne "NULL"} {incr hop} {
                if {[$source getBTerms] ne "" && [[lindex [$source getBTerms] 0] getName] eq $scan_enable_port} {
                    set ok 1
                    break
                }
                set driver ""
                foreach iterm [$source getITerms] {
                    if {[$iterm isOutputSignal]} { set driver $iterm }
                }
                if {$driver eq ""} break
                set input ""
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal]} { set input $iterm }
                }
                if {$input eq ""} break
                set source [$input getNet]
            }
            if {!$ok} { lappend unlinked [$inst getName] }
        }
    }
}
report scan/flops [expr {[llength $plain] == 0 && $scan_count > 0}] \
    "$scan_count scan flip-flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
report scan/enable [expr {[llength $unlinked] == 0}] \
    "scan enable reaches every scan flip-flop[expr {[llength $unlinked] ? ", not: [lrange $unlinked 0 4]" : ""}]"
report scan/chains [expr {[llength $scan_inputs] == $target_scan_chains && [llength $scan_outputs] == $target_scan_chains}] \
    "[llength $scan_inputs] chains in the flow's settings (target $target_scan_chains)"

# Chains, traced back from each scan output: through buffers, inverter pairs, the lockup
# latches and the scan flip-flops' SCD pins, and through hardened blocks from a scan output
# pin to the scan input of the same number, to the scan input of the same number
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_of {inst pin} {
    set net [input_of $inst $pin]
    for {set hop 0} {$hop < 100 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [input_of $source CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [input_of $source A]
        } else {
            break
        }
    }
    return ""
}

set on_chain {}
set chain_faults {}
set chain_lengths {}
set chain_segments {}
set latch_count 0
for {set k 0} {$k < $target_scan_chains} {incr k} {
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend chain_faults "scan_out\[$k\] unconnected"
        lappend chain_segments {}
        continue
    }
    set net [$out getNet]
    set length 0
    set latched 0
    set inverters 0
    set ended ""
    # what the chain passes, from its output back: flops CLOCK, latch CLOCK, block NAME
    set items {}
    for {set step 0} {$step < 100000} {incr step} {
        set bterms [$net getBTerms]
        set from_port ""
        foreach bterm $bterms {
            if {[$bterm getIoType] eq "INPUT"} { set from_port [$bterm getName] }
        }
        if {$from_port ne ""} {
            set ended $from_port
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set ended "undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set net [input_of $inst A]
        } elseif {[string match sg13g2_inv* $master]} {
            incr inverters
            set net [input_of $inst A]
        } elseif {$inverters % 2} {
            set ended "$inverters inverters before [$inst getName]"
            break
        } elseif {[string match sg13g2_sdfrbp* $master]} {
            incr length
            dict incr on_chain [$inst getName]
            lappend items [list flops [clock_of $inst CLK] [$inst getName]]
            set net [input_of $inst SCD]
        } elseif {[string match sg13g2_dllrq* $master]} {
            if {$length == 0} { set latched 1 }
            incr latch_count
            lappend items [list latch [clock_of $inst GATE_N] [$inst getName]]
            set net [input_of $inst D]
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [[$driver getMTerm] getName]
            set index [lsearch -exact $scan_outputs $pin]
            if {$index < 0} {
                set ended "[$inst getName]/$pin, no scan output"
                break
            }
            lappend items [list block [$inst getName]]
            set net [input_of $inst [lindex $scan_inputs $index]]
        } else {
            set ended "[$inst getName] ($master)"
            break
        }
        if {$net eq "NULL"} {
            set ended "open input on [$inst getName]"
            break
        }
    }
    lappend chain_lengths $length
    lappend chain_segments [lreverse $items]
    if {$ended ne "scan_in\[$k\]"} {
        lappend chain_faults "chain $k ends at $ended"
    }
    if {$target_scan_lockup && !$latched} {
        lappend chain_faults "chain $k leaves without a lockup latch"
    }
}
set twice {}
dict for {name count} $on_chain {
    if {$count > 1} { lappend twice $name }
}
set missing [expr {$scan_count - [dict size $on_chain]}]
report scan/stitched [expr {[llength $chain_faults] == 0 && [llength $twice] == 0 && $missing == 0}] \
    "chains of $chain_lengths flip-flops, $missing scan flip-flops on no chain[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 3]" : ""}][expr {[llength $twice] ? ", on a chain twice: [lrange $twice 0 3]" : ""}]"

# Segments of each chain in shift order, where the targets give them: runs of flip-flops on
# one clock, each closed by a lockup latch on that clock, and runs of hardened blocks, each
# entered from a lockup latch or the scan input
if {[info exists target_scan_segments]} {
    set segment_faults {}
    set shown {}
    for {set k 0} {$k < [llength $chain_segments]} {incr k} {
        set found {}
        set open ""
        set after_latch 1
        foreach item [lindex $chain_segments $k] {
            lassign $item kind clock name
            switch $kind {
                flops {
                    if {$open ne "" && [lindex $open 0] ne $clock} {
                        lappend segment_faults "chain $k: $name on $clock follows [lindex $open 0] flip-flops without a lockup latch"
                        set open [list $clock 0]
                    }
                    if {$open eq ""} {
                        set open [list $clock 0]
                    }
                    lset open 1 [expr {[lindex $open 1] + 1}]
                    set after_latch 0
                }
                latch {
                    if {$open eq ""} {
                        lappend segment_faults "chain $k: lockup latch $name closes no flip-flops"
                    } elseif {[lindex $open 0] ne $clock} {
                        lappend segment_faults "chain $k: lockup latch $name on '$clock' after [lindex $open 0] flip-flops"
                    } else {
                        lappend found [list flops [lindex $open 0] [lindex $open 1]]
                    }
                    set open ""
                    set after_latch 1
                }
                block {
                    if {!$after_latch} {
                        lappend segment_faults "chain $k: $clock entered without a lockup latch"
                    }
                    if {$open ne ""} {
                        lappend found [list flops {*}$open]
                        set open ""
                    }
                    set after_latch 1
                    if {[lindex $found end 0] eq "blocks"} {
                        lset found end [concat [lindex $found end] [list $clock]]
                    } else {
                        lappend found [list blocks $clock]
                    }
                }
            }
        }
        if {$open ne ""} {
            lappend segment_faults "chain $k: [lindex $open 0] flip-flops without a closing lockup latch"
        }
        set kinds [lmap segment $found {
            expr {[lindex $segment 0] eq "flops" ? [lrange $segment 0 1] : $segment}
        }]
        if {$kinds ne [lmap segment $target_scan_segments { list {*}$segment }]} {
            lappend segment_faults "chain $k passes {$kinds}"
        }
        lappend shown [join [lmap segment $found {
            expr {[lindex $segment 0] eq "flops" ? "[lindex $segment 1] [lindex $segment 2]" :
                  "[lindex $segment 1] to [lindex $segment end]"}
        }] ", "]
    }
    report scan/segments [expr {[llength $segment_faults] == 0}] \
        "$latch_count lockup latches, chain 0 passes [lindex $shown 0][expr {[llength $segment_faults] ? ", [lrange $segment_faults 0 3]" : ""}]"
}

# Spare groups by unit: for each unit, the largest distance from one of its registers to the
# centre of the nearest group of its own, and for every group the distance from its centre to
# its farthest input pin. Each spare flip-flop takes its data from a tie cell. Items are named
# LABEL/..., so that the placed and the routed layout each have their own.
proc check_spare_units {label} {
    global block spare_units clock_gate_cells target_spare_distance target_spare_extent
    set property [odb::dbStringProperty_find $block spare_group_units]
    if {$property eq "NULL"} {
        report $label/units 0 "the placement recorded no units of the spare groups"
    } else {
        set group_units [$property getValue]
        set members [dict create]
        set pins [dict create]
        set untied {}
        foreach inst [$block getInsts] {
            if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
            set box [$inst getBBox]
            dict lappend members $number [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
                set pin [$iterm getBBox]
                dict lappend pins $number [list [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}] \
                    [$inst getName]/[[$iterm getMTerm] getName]]
            }
            if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
                set driver [net_driver [input_of $inst D]]
                if {$driver eq "" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
                    lappend untied [$inst getName]
                }
            }
        }
        set centres [dict create]
        set widest 0.0
        dict for {number points} $members {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set centres $number [list $x $y]
            foreach pin [dict get $pins $number] {
                set distance [um [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]]
                if {$distance > $widest} {
                    set widest $distance
                    set widest_pin [lindex $pin 2]
                }
            }
        }
        report $label/extent [expr {$widest <= $target_spare_extent}] \
            [format "%d groups, farthest input pin %.1f um from its group's centre%s (at most %.1f)" [dict size $centres] $widest \
                [expr {$widest > 0 ? " at $widest_pin" : ""}] $target_spare_extent]
        report $label/tied [expr {[llength $untied] == 0}] \
            "every spare flip-flop's data input on a tie cell[expr {[llength $untied] ? ", not: [lrange $untied 0 4]" : ""}]"

        # Registers of each unit against its own groups
        set own [dict create]
        foreach {number unit} $group_units {
            if {[dict exists $centres $number]} {
                dict lappend own $unit [dict get $centres $number]
            }
        }
        set unitless {}
        set registers [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_cells} continue
            if {[string match scan_lockup_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
            set found ""
            foreach {unit patterns clock reset} $spare_units {
                foreach pattern $patterns {
                    if {$found eq "" && [string match $pattern [$inst getName]]} {
                        set found $unit
                    }
                }
            }
            if {$found eq ""} {
                lappend unitless [$inst getName]
                continue
            }
            set box [$inst getBBox]
            dict lappend registers $found [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName]]
        }
        report $label/units [expr {[llength $unitless] == 0}] \
            "every register in a unit of the spare plan[expr {[llength $unitless] ? ", not: [lrange $unitless 0 4]" : ""}]"
        foreach {unit patterns clock reset} $spare_units {
            set groups [expr {[dict exists $own $unit] ? [dict get $own $unit] : {}}]
            set points [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : {}}]
            set largest 0.0
            set farthest ""
            foreach point $points {
                lassign $point x y name
                set nearest ""
                foreach centre $groups {
                    set distance [um [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest ne "" && $nearest > $largest} {
                    set largest $nearest
                    set farthest $name
                }
            }
            set ok [expr {[llength $groups] > 0 && [llength $points] > 0 && $largest <= $target_spare_distance}]
            report $label/$unit $ok [format "%d registers, %d groups of its own, largest distance %.1f um%s (at most %.1f)" \
                [llength $points] [llength $groups] $largest [expr {$farthest ne "" ? " at $farthest" : ""}] $target_spare_distance]
        }
    }
}
if {[info exists target_spare_distance]} {
    check_spare_units spares
}

# Routed layout. The repairs after the tree place cells again, so the placed database does not
# show where the spare groups end up. The placed database is closed here and the routed one read
# in its place, so these items come last.
set routed_items {}
if {[info exists target_routed_spare_distance]} {
    lappend routed_items spares/routed
}
if {[info exists target_spares_routed]} {
    lappend routed_items routed/spares
}
if {[llength $routed_items] && (![info exists ::env(ROUTED_DB)] || ![file exists $::env(ROUTED_DB)])} {
    foreach item $routed_items {
        report $item 0 "no routed database to measure"
    }
    set routed_items {}
}
if {[llength $routed_items]} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_db $::env(ROUTED_DB)
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
}

# Spare groups of a level that places them on a grid: the largest distance from a register to
# the centre of its nearest group, Manhattan
if {"spares/routed" in $routed_items} {
    set members [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
            dict lappend members $number $point
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_cells} continue
        if {[string match scan_lockup_* [$inst getName]]} continue
        lappend registers [concat $point [list [$inst getName]]]
    }
    set centres [dict create]
    dict for {number points} $members {
        dict set centres $number [list \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
    set largest 0.0
    set farthest ""
    foreach register $registers {
        lassign $register x y name
        set nearest ""
        dict for {number centre} $centres {
            set distance [um [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set group $number
            }
        }
        if {$nearest ne "" && $nearest > $largest} {
            set largest $nearest
            set farthest "$name, group $group"
        }
    }
    set ok [expr {[dict size $centres] == $spare_groups && [llength $registers] > 0 && $largest <= $target_routed_spare_distance}]
    report spares/routed $ok [format "%d groups (%d in the settings), %d registers, largest distance %.1f um%s (at most %.1f)" \
        [dict size $centres] $spare_groups [llength $registers] $largest [expr {$farthest ne "" ? " at $farthest" : ""}] \
        $target_routed_spare_distance]
}

# Spare groups by unit, held as on the placed layout
if {"routed/spares" in $routed_items} {
    check_spare_units routed/spares
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
exit 0
