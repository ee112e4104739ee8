# Spare groups by unit, on the first global placement and before scan stitching, so that the
# spare flip-flops join the chains. Each unit of spare_units gets groups at its own registers
# until every register lies within spare_radius of one: a group goes to the register that has
# the most unserved registers of its unit within that distance. Gate inputs and the flip-flop's
# data input are tied low, eight to a tie cell. The flip-flop takes its unit's clock and reset,
# and the scan enable. Its scan data pin stays open until stitching connects it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

# A pin on a net that may be do-not-touch until its tree is built: the mark is lifted for the
# connection and put back
proc connect_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $port"
    }
    return [$bterm getNet]
}

# The port behind a net, through buffers; empty at any other driver
proc source_port {net} {
    for {set hop 0} {$hop < 50} {incr hop} {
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
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The places come from a legal placement, because legalization moves the registers of the
# crowded placement regions over the band by up to 130 um
detailed_placement

# A group's cells stay out of the placement regions, which their members fill: a place inside a
# region box moves to two rows above it
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc outside_regions {x y} {
    foreach box $::region_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set y [expr {$y1 + 2 * $::row_height}]
        }
    }
    return [list $x $y]
}

# Registers of each unit
set registers [dict create]
set reset_nets [dict create]
set unit_clocks [dict create]
set unit_resets [dict create]
foreach {unit patterns clock reset} $spare_units {
    dict set registers $unit {}
    dict set unit_clocks $unit $clock
    dict set unit_resets $unit $reset
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_cells} continue
    if {[string match scan_lockup_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    set found ""
    foreach {unit patterns clock reset} $spare_units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set found $unit
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        error "spares: register [$inst getName] belongs to no unit"
    }

    # A spare flip-flop serves its unit only on the unit's clock and reset
    set clock [clock_port $inst CLK]
    if {$clock ne [dict get $unit_clocks $found]} {
        error "spares: register [$inst getName] of unit $found is on clock '$clock', not [dict get $unit_clocks $found]"
    }
    set clear [$inst findITerm RESET_B]
    set reset [expr {$clear eq "NULL" || [$clear getNet] eq "NULL" ? "" : [source_port [$clear getNet]]}]
    if {$reset ne [dict get $unit_resets $found]} {
        error "spares: register [$inst getName] of unit $found is cleared by '$reset', not [dict get $unit_resets $found]"
    }

    # The unit's reset reaches its clears through a root buffer, which the reset tree builds on,
    # so the spare flip-flop takes the net of one of those clears
    if {![dict exists $reset_nets $found]} {
        dict set reset_nets $found [$clear getNet]
    }
    set box [$inst getBBox]
    dict lappend registers $found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group's cells in three rows centred on its place, widest first into the shortest row, so that
# every input lies near the centre and detailed placement has less to spread
set tie_width [$tie_master getWidth]
set widths {}
set tied 0
foreach master_name $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend widths [list $master_name [$master getWidth]]
    if {[$master isSequential]} {
        incr tied
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr tied
        }
    }
}
set tie_count [expr {($tied + 7) / 8}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend widths [list tie_$index $tie_width]
}
set rows {{} {} {}}
set row_widths {0 0 0}
foreach item [lsort -integer -decreasing -index 1 $widths] {
    set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset rows $shortest [concat [lindex $rows $shortest] [list $item]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $item 1]}]
}
set offsets [dict create]
foreach row $rows row_width $row_widths dy [list [expr {-$row_height}] 0 $row_height] {
    set dx [expr {-$row_width / 2}]
    foreach item $row {
        dict lappend offsets [lindex $item 0] [list $dx $dy]
        set dx [expr {$dx + [lindex $item 1]}]
    }
}

# Group places of each unit, greedy: the register with the most unserved registers within reach
set radius [expr {round($spare_radius * $dbu)}]
set places {}
foreach {unit patterns clock reset} $spare_units {
    set points [dict get $registers $unit]
    if {![llength $points]} {
        error "spares: unit $unit has no registers"
    }
    set unserved [lsort -dictionary $points]
    while {[llength $unserved]} {
        set best ""
        set best_count 0
        foreach candidate $points {
            lassign [outside_regions {*}$candidate] cx cy
            set count 0
            foreach point $unserved {
                if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $radius} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best [list $cx $cy]
                set best_count $count
            }
        }
        if {$best_count == 0} {
            error "spares: no place of unit $unit reaches its [llength $unserved] unserved registers"
        }
        lassign $best cx cy
        lappend places [list $unit $cx $cy $clock $reset]
        set unserved [lmap point $unserved {
            expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $radius ? [continue] : $point}
        }]
    }
}

# Each group's place is cleared before its cells go in: a row-aligned box of three rows, as wide
# as the group's widest row and a site more each side, is blocked while the placed cells are made
# legal again, so that they move out of it. A group put among placed cells instead was spread by
# legalization over up to 62 um where the output registers crowd the east edge.
set first_row [lindex [$block getRows] 0]
set row_origin [lindex [$first_row getOrigin] 1]
set site_width [[$first_row getSite] getWidth]
set group_width [tcl::mathfunc::max {*}$row_widths]
set blockages {}
set snapped_places {}
foreach place $places {
    lassign $place unit x y clock reset
    set y [expr {$row_origin + round(double($y - $row_origin) / $row_height) * $row_height}]
    set x [expr {round(double($x) / $site_width) * $site_width}]
    lappend snapped_places [list $unit $x $y $clock $reset]
    set half [expr {$group_width / 2 + $site_width}]
    lappend blockages [odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $row_height}] \
        [expr {$x + $half}] [expr {$y + 2 * $row_height}]]
}
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Groups
set spares {}
set count 0
set group 0
set group_units {}
foreach place $snapped_places {
    lassign $place unit x y clock reset
    set inputs {}
    set kinds [dict create]
    set slots $offsets
    foreach master_name $spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [regsub {^sg13g2_} $master_name {}]
        dict incr kinds $kind
        set name [format "spare_%02d_%s_%d" $group $kind [expr {[dict get $kinds $kind] - 1}]]
        set inst [odb::dbInst_create $block $master $name]
        lassign [lindex [dict get $slots $master_name] 0] dx dy
        dict set slots $master_name [lrange [dict get $slots $master_name] 1 end]
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        incr count
        if {[$master isSequential]} {
            connect_net [$inst findITerm CLK] [port_net $clock]
            connect_net [$inst findITerm RESET_B] [dict get $reset_nets $unit]
            connect_net [$inst findITerm SCE] [port_net $scan_enable_port]
            lappend inputs [$inst findITerm D]
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }

    # One tie cell for each eight inputs, the fanout limit
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set name [format "spare_%02d_tie_%d" $group $tie_index]
        set tie [odb::dbInst_create $block $tie_master $name]
        lassign [lindex [dict get $slots tie_$tie_index] 0] dx dy
        $tie setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $group $tie_index]]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        lappend spares $tie
        incr tie_index
    }
    lappend group_units [format %02d $group] $unit
    incr group
}
global_connect

# The groups are made legal in their cleared places now and held there until the detailed
# placement is done. Left free until then, legalization among the repair buffers spread a
# group's inputs to 31.6 um from its centre.
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# The repairs leave the gates, ties and tie nets as they are. The flip-flops stay free, since the
# tree builder stops on a register it may not touch.
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
        [[$inst findITerm $tie_pin] getNet] setDoNotTouch 1
    }
}
odb::dbStringProperty_create $block spare_group_units $group_units

set per_unit [dict create]
foreach {number unit} $group_units {
    dict incr per_unit $unit
}
puts [format "spares: %d cells in %d groups (%s), %d tie cells, within %.0f um of every register of its unit" \
    $count $group [join $spare_group {, }] [expr {[llength $spares] - $count}] $spare_radius]
puts "spares: groups by unit: [join [lmap {unit number} $per_unit { string cat $unit " " $number }] {, }]"
