# Plants one fault in a copy of a placed or routed database, so that the floorplan check can be
# seen to fail on it. Environment: CHECK_DB, FAULT (pin_offset, chain_break, spare_far, spare_moved
# or start_low), FAULT_DB (output).

source $::env(LEVEL_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
    pin_offset {
        # one output pin a row pitch away from its input's offset
        set bterm [$block findBTerm {psum_out_i[0]}]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set shift [expr {round(0.84 * [$block getDefUnits])}]
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
    }
    chain_break {
        # one scan flip-flop taken off its chain
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                [$inst findITerm SCD] disconnect
                break
            }
        }
    }
    spare_far {
        # the output stage's spare groups 300 um west, away from its registers
        set property [odb::dbStringProperty_find $block spare_group_units]
        if {$property eq "NULL"} {
            error "no spare group units recorded"
        }
        set moved 0
        foreach {number unit} [$property getValue] {
            if {$unit ne "output"} continue
            foreach inst [$block getInsts] {
                if {[string match spare_${number}_* [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x - round(300 * [$block getDefUnits])}] $y
                    incr moved
                }
            }
        }
        if {$moved == 0} {
            error "no spare cells of the output stage to move"
        }
    }
    spare_moved {
        # the spare group nearest the core's south-west corner moved onto the group nearest its
        # centre. Inside the core a lost group's neighbours still reach its registers within the
        # limit, but at the corner they do not.
        set core [$block getCoreArea]
        set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
        set corner [list [$core xMin] [$core yMin]]
        set members [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
                dict lappend members $number $inst
            }
        }
        if {[dict size $members] < 2} {
            error "fewer than two spare groups"
        }
        set centres [dict create]
        dict for {number insts} $members {
            set x 0.0
            set y 0.0
            foreach inst $insts {
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            dict set centres $number [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
        }
        proc nearest {centres point} {
            set best ""
            dict for {number centre} $centres {
                set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
                if {$best eq "" || $distance < $shortest} {
                    set best $number
                    set shortest $distance
                }
            }
            return $best
        }
        set moved [nearest $centres $corner]
        set target [nearest [dict remove $centres $moved] $middle]
        set dx [expr {round([lindex [dict get $centres $target] 0] - [lindex [dict get $centres $moved] 0])}]
        set dy [expr {round([lindex [dict get $centres $target] 1] - [lindex [dict get $centres $moved] 1])}]
        foreach inst [dict get $members $moved] {
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
            $inst setPlacementStatus $status
        }
        puts "spare group $moved moved onto group $target"
    }
    start_low {
        # the starting utilization of release 4.0's outline
        set property [odb::dbDoubleProperty_find $block start_utilization]
        if {$property eq "NULL"} {
            error "no starting utilization recorded"
        }
        $property setValue 54.3
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_DB)
