# Change on the released top level: the SATURATED flag of EVENTS
#
# The saturation mark is captured beside the output stage, carried along the band and up the arm
# by the spare groups' buffers to the flag in spare group 15, next to the control port, and spare
# group 14 puts the flag on the read data. The mark needs four new cells: made from spare group 8,
# 600 um away, it missed setup by 0.29 ns or more in each of four attempts (see the run record).
# Apart from them no cell is added, removed, moved or resized: spare inputs leave their tie nets,
# one register's D pin moves to a new net, and only the nets whose pins changed are routed again.
source flow/common/lib.tcl
source flow/common/clock_tree.tcl
source flow/common/parasitics.tcl
file mkdir $build/parasitics $reports

set start $::env(ECO_START)
set found_nets $::env(ECO_NETS)
source $found_nets

load_stage $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gates: cell and its pins. <role> is a net that find_nets.py found by its function, <rst_n> the
# reset leaf nearest the cell, <clock> the clock leaf of the output register, <scan_*> the chain
# link that the new register joins, eco_* a new net, and a spare pin not listed keeps its tie.
set mark_spares {
    spare_08_nand2_2_0   {A <high_i_n> B <high_q_n> Y eco_high}
    spare_08_nor2_2_0    {A <low_i_n> B <low_q_n> Y eco_not_low}
    spare_08_mux2_2_0    {S eco_not_low A0 <valid> X eco_low}
    spare_08_inv_2_0     {A eco_high Y eco_high_n}
    spare_08_inv_2_1     {A eco_low Y eco_low_n}
    spare_08_nand2_2_1   {A eco_high_n B eco_low_n Y eco_saturated_d}
    spare_08_sdfrbpq_1_0 {D eco_saturated_d RESET_B <rst_n> Q eco_saturated}
}
set mark_select {
    spare_08_nand2_2_0   {A <high_i_n> B <high_q_n> Y eco_high}
    spare_08_nor2_2_0    {A <low_i_n> B <low_q_n> Y eco_not_low}
    spare_08_sdfrbpq_1_0 {D <valid> SCE eco_not_low SCD eco_high RESET_B <rst_n> Q eco_saturated}
}
set mark_cells {
    eco_saturation_low              sg13g2_nor2_1   {A <low_i_n> B <low_q_n> Y eco_not_low}
    eco_saturation_high             sg13g2_and2_1   {A <high_i_n> B <high_q_n> X eco_not_high}
    eco_saturation_mark             sg13g2_o21ai_1  {A1 <valid_n> A2 eco_not_low B1 eco_not_high Y eco_saturated_d}
    {u_output.saturated$_DFF_PN0_}  sg13g2_sdfrbpq_2 {D eco_saturated_d CLK <clock> RESET_B <rst_n> SCD <scan_in> SCE <scan_enable> Q eco_saturated}
}
set gates {
    spare_08_buf_4_0     {A eco_saturated X eco_saturated_1}
    spare_06_buf_4_0     {A eco_saturated_1 X eco_saturated_2}
    spare_04_buf_4_0     {A eco_saturated_2 X eco_saturated_3}
    spare_02_buf_4_0     {A eco_saturated_3 X eco_saturated_4}
    spare_12_buf_4_0     {A eco_saturated_4 X eco_saturated_5}
    spare_15_nand2_2_0   {A <clear_now> B <write_data_4> Y eco_keep}
    spare_15_mux2_2_0    {S eco_keep A1 eco_flag X eco_flag_kept}
    spare_15_inv_2_0     {A eco_saturated_5 Y eco_set_n}
    spare_15_inv_2_1     {A eco_flag_kept Y eco_flag_kept_n}
    spare_15_nand2_2_1   {A eco_set_n B eco_flag_kept_n Y eco_flag_d}
    spare_15_sdfrbpq_1_0 {D eco_flag_d RESET_B <rst_n> Q eco_flag}
    spare_14_nand2_2_0   {A <accept> B <is_events> Y eco_events_n}
    spare_14_nor2_2_0    {A eco_events_n B <access_write> Y eco_events_read}
    spare_14_nand2_2_1   {A eco_events_read B <core_ready> Y eco_events_read_n}
    spare_14_mux2_2_0    {S eco_events_read_n A0 eco_flag A1 <read_data_4_d> X eco_read_data_4_d}
}

# The metal-only attempts make the mark from spare group 8: with four gates (ECO_MARK=spares), or
# with two and the flip-flop's scan multiplexer as the last (ECO_MARK=select)
set mark_from_spares [expr {[info exists ::env(ECO_MARK)] && $::env(ECO_MARK) eq "spares"}]
if {$mark_from_spares} {
    set gates [concat $mark_spares $gates]
    set mark_cells {}
}
if {[info exists ::env(ECO_MARK)] && $::env(ECO_MARK) eq "select"} {
    set gates [concat $mark_select $gates]
    set mark_cells {}
}

# Register pins that move to a new net
set moved_pins {
    {u_control.u_port.read_data[4]$_DFFE_PN0P_} D eco_read_data_4_d
}

# Roles found by name: register outputs, and the D net of the read data bit before the change
proc register_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}
dict set eco_found write_data_4 [[[register_inst {u_control.u_port.write_data[4]$_DFFE_PN0P_}] findITerm Q] getNet]
dict set eco_found access_write [[[register_inst {u_control.u_port.access_write$_DFFE_PN0P_}] findITerm Q] getNet]
dict set eco_found core_ready [[[register_inst {u_control.u_events.core_ready$_DFF_PN0_}] findITerm Q] getNet]
dict set eco_found read_data_4_d [[[register_inst {u_control.u_port.read_data[4]$_DFFE_PN0P_}] findITerm D] getNet]
dict set eco_found clock [[[register_inst {u_output.m_axis_tvalid$_DFF_PN0_}] findITerm CLK] getNet]

# A net of the database for a name from the netlist (escaped brackets in the database)
proc db_net {name} {
    set name [string trimleft $name \\]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name in the database"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Of a role's candidate nets, the one with the strongest driver, and of those the nearest. The
# saturation nets run 600 um or more to the spares, so the drive counts first.
proc role_net {role inst} {
    if {![dict exists $::eco_found $role]} {
        error "eco: no net found for $role"
    }
    set best ""
    foreach candidate [dict get $::eco_found $role] {
        set net [expr {[string match {*dbNet*} $candidate] ? $candidate : [db_net $candidate]}]
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set place [expr {$driver eq "" ? [inst_centre $inst] : [inst_centre [$driver getInst]]}]
        set strength 0
        if {$driver ne ""} {
            regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength
        }
        set key [list [expr {-$strength}] [distance $place [inst_centre $inst]]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
                || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    return $best
}

# Reset leaves: nets on register clears that lead back through buffers to the rst_n port
proc reset_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            return ""
        }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
    }
    return ""
}
set reset_leaves {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $reset_leaves} continue
    if {[reset_source $net] eq "rst_n"} {
        lappend reset_leaves $net
    }
}
if {![llength $reset_leaves]} {
    error "eco: no reset leaf of rst_n found"
}
proc reset_leaf {inst} {
    set best ""
    set best_distance 0
    foreach net $::reset_leaves {
        if {[llength [$net getITerms]] > $::eco_reset_fanout} continue
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set span [distance [inst_centre [$driver getInst]] [inst_centre $inst]]
        if {$best eq "" || $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} {
        error "eco: no reset leaf with room for [$inst getName]"
    }
    return $best
}
set eco_reset_fanout 7

# Routing state before any change, so that the changed nets alone are routed again
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : $signal_layers}]
set_routing_layers -signal $eco_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New cells of the mark, among the drivers of their inputs, in room made by taking out the fill
# cells there, legalized with every other cell locked
set new_cells {}
set removed_fill {}
set eco_fill_window 24.0
if {[llength $mark_cells]} {
    set xs 0
    set ys 0
    set count 0
    foreach role {high_i_n high_q_n low_i_n low_q_n valid_n} {
        foreach candidate [dict get $eco_found $role] {
            set net [db_net $candidate]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [inst_centre [$iterm getInst]] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
    }
    set target_x [expr {$xs / $count}]
    set target_y [expr {$ys / $count}]
    set window [expr {int($eco_fill_window * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [inst_centre $inst] x y
        if {abs($x - $target_x) < $window && abs($y - $target_y) < $window / 2} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    foreach {name master_name pins} $mark_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "eco: cannot make $name"
        }
        $inst setLocation $target_x $target_y
        $inst setPlacementStatus PLACED
        lappend new_cells $name
    }
    detailed_placement -max_displacement [expr {int($eco_fill_window)}]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }

    # Fill cells that the new cells do not overlap go back as they were
    set boxes [lmap name $new_cells { [$block findInst $name] getBBox }]
    set kept_fill {}
    foreach fill $removed_fill {
        lassign $fill name master_name location orient
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set overlaps 0
        foreach box $boxes {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                set overlaps 1
            }
        }
        if {$overlaps} {
            lappend kept_fill $fill
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
    }
    set removed_fill $kept_fill
    filler_placement -prefix ECO_FILLER_ $fill_cells
    foreach {name master_name pins} $mark_cells {
        lappend gates $name $pins
    }

    # The mark's register joins a scan chain of the output stage, between a flip-flop and the
    # next one, whose scan input it drove directly; the next one nearest the register is taken
    set register [$block findInst [lindex $mark_cells end-2]]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match u_output.* [$inst getName]]} continue
        set scan_input [$inst findITerm SCD]
        if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
        set driver [lindex [lmap iterm [[$scan_input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq "" || ![string match u_output.* [[$driver getInst] getName]]
                || [[$driver getInst] findITerm SCD] eq "NULL"} continue
        set span [distance [inst_centre $inst] [inst_centre $register]]
        if {$best eq "" || $span < $best_span} {
            set best $inst
            set best_span $span
        }
    }
    if {$best eq ""} {
        error "eco: no chain link in the output stage for the mark's register"
    }
    dict set eco_found scan_in [[$best findITerm SCD] getNet]
    dict set eco_found scan_enable [[$best findITerm SCE] getNet]
    lappend moved_pins [$best getName] SCD eco_saturated
}

# Connections
set touched_nets [dict create]
set new_nets {}
set mapping {}
foreach {name pins} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare cell $name"
    }
    $inst setDoNotTouch 0
    foreach {pin target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        if {[regexp {^<(.*)>$} $target -> role]} {
            set net [expr {$role eq "rst_n" ? [reset_leaf $inst] : [role_net $role $inst]}]
        } else {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
                lappend new_nets $target
            }
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_low_* [$old getName]] && ![$iterm isOutputSignal]} {
                error "eco: $name/$pin is on [$old getName], not on a tie net"
            }
            $old setDoNotTouch 0
            $iterm disconnect
            dict set touched_nets [$old getName] 1
        }
        $iterm connect $net
        dict set touched_nets [$net getName] 1
        lappend mapping [list $name $pin [$net getName]]
    }
    $inst setDoNotTouch 1
}
foreach {name pin target} $moved_pins {
    set inst [register_inst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [$block findNet $target]
    $old setDoNotTouch 0
    if {$net eq "NULL"} {
        error "eco: $name/$pin moves to $target, which no gate drives"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched_nets [$old getName] 1
    dict set touched_nets $target 1
    lappend mapping [list $name $pin $target]
}

# A tie net left with no load goes, and its tie cell stays as an unconnected spare
set freed_ties {}
foreach net [$block getNets] {
    if {![string match spare_*_low_* [$net getName]] || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        lappend freed_ties [[$iterm getInst] getName]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        [$iterm getInst] setDoNotTouch 1
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}

# Routing of the changed nets alone
proc net_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set wires [$net getName] [list [$wire getLength] [$wire length]]
    }
    return $wires
}
set wires_before [net_wires]
dict for {name unused} $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_saturation.drc.rpt -top_routing_layer $route_top_layer -verbose 1

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after detailed routing"
if {$violations} {
    error "eco: $violations routing violations left, see $reports/eco_saturation.drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_saturation.antenna.txt]
puts "eco: $antennas antenna violations"
global_connect
check_placement
check_supplies
check_scan_chains
set faults [check_wiring]
if {$faults} {
    error "eco: check_wiring found $faults faults"
}

# Nets that the router moved to make way
set moved_wires {}
dict for {name wire} [net_wires] {
    if {[dict exists $touched_nets $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        lappend moved_wires $name
    }
}

# Change log
set channel [open $reports/eco_saturation.changes.txt w]
puts $channel "# Metal-only change: spare pins and register pins with their new nets, new nets, nets routed"
puts $channel "# again, and nets whose wires the router moved to make way"
foreach entry $mapping {
    puts $channel "connect [join $entry { }]"
}
foreach name $new_nets {
    puts $channel "new_net $name"
}
foreach name $freed_ties {
    puts $channel "tie_freed $name"
}
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "added %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach fill $removed_fill {
    puts $channel "fill_removed [lindex $fill 0] [lindex $fill 1]"
}
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        puts $channel "fill_added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $channel "rerouted $name"
}
foreach name [lsort $moved_wires] {
    puts $channel "wire_moved $name"
}
close $channel

write_db $build/final.odb
write_def $build/final.def
puts "eco: wrote $build/final.odb and $build/final.def"
if {[info exists final_def_script]} {
    source $final_def_script
}

read_extracted_parasitics $build/parasitics/eco_saturation
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing eco_saturation
foreach name {eco_saturated_d eco_high eco_not_low eco_flag_d eco_read_data_4_d} {
    if {[llength [get_nets -quiet $name]]} {
        report_checks -through [get_nets $name] -format full_clock_expanded -digits 3
    }
}
report_checks -through [get_nets eco_flag_d] -path_delay min -format full_clock_expanded -digits 3
puts [format "eco: %d pins connected, %d new nets, %d nets routed again, %d more moved by the router" \
    [llength $mapping] [llength $new_nets] [dict size $touched_nets] [llength $moved_wires]]
