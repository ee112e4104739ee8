# Plants one fault in a copy of a placed or routed database, so that the floorplan check can be
# seen to fail on it. Environment: CHECK_DB, FAULT (pin_offset, chain_break, spare_far, spare_moved,
# spare_cell_moved, start_low, die_wider, die_taller or rows_cut), FAULT_DB (output).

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
                    set status [$inst getPlacementStatus]
                    $inst setPlacementStatus PLACED
                    $inst setLocation [expr {$x - round(300 * [$block getDefUnits])}] $y
                    $inst setPlacementStatus $status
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
    spare_cell_moved {
        # one gate of the output stage's first spare group moved 40 um further from the group's
        # centre, along x
        set property [odb::dbStringProperty_find $block spare_group_units]
        if {$property eq "NULL"} {
            error "no spare group units recorded"
        }
        set number ""
        foreach {group unit} [$property getValue] {
            if {$unit eq "output"} {
                set number $group
                break
            }
        }
        if {$number eq ""} {
            error "no spare group of the output stage"
        }
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match spare_${number}_* [$inst getName]]} {
                lappend cells $inst
            }
        }
        set centre 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set centre [expr {$centre + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
        }
        set gate ""
        foreach inst $cells {
            if {![string match spare_${number}_tie_* [$inst getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            error "spare group $number has no gate"
        }
        set box [$gate getBBox]
        set away [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? -1 : 1}]
        lassign [$gate getLocation] x y
        set status [$gate getPlacementStatus]
        $gate setPlacementStatus PLACED
        $gate setLocation [expr {$x + $away * round(40 * [$block getDefUnits])}] $y
        $gate setPlacementStatus $status
        puts "spare cell [$gate getName] moved 40 um [expr {$away < 0 ? "west" : "east"}]"
    }
    die_wider - die_taller {
        # the die 10 um wider or taller than the floorplan script draws it
        set die [$block getDieArea]
        set grow [expr {round(10 * [$block getDefUnits])}]
        set x1 [expr {[$die xMax] + ($::env(FAULT) eq "die_wider" ? $grow : 0)}]
        set y1 [expr {[$die yMax] + ($::env(FAULT) eq "die_taller" ? $grow : 0)}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $x1 $y1]
    }
    rows_cut {
        # four rows in five taken out, so the cells fill five times the rows' share
        set index 0
        foreach row [$block getRows] {
            if {[incr index] % 5} {
                odb::dbRow_destroy $row
            }
        }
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
