# Spare cells for a later metal-only change: groups of the settings' spare_group masters, spread
# evenly over the rows that standard cells may use, every input tied low by tie cells of their
# own. The flip-flop's clock pin is on the level's clock, so that it is clocked by the tree and a
# change needs only its data pin. Names start with spare_ and carry the group's number.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set clock_net [[$block findBTerm [lindex $scan_clock 0]] getNet]

# Places where no standard cell may go: hardened blocks, macros and placement blockages
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] - 20 * $::dbu && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# An even grid over the core, made finer until it holds enough free points; the points are then
# thinned evenly to the number of groups
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set pitch [expr {sqrt($row_area / $spare_groups)}]
if {[info exists spare_grid]} {
    # A grid of the settings' columns and rows, a group at the centre of each cell, so that no
    # point of the core lies further from a group than half a cell each way
    lassign $spare_grid columns rows
    if {$columns * $rows != $spare_groups} {
        error "spares: a grid of $columns x $rows does not hold $spare_groups groups"
    }
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set pitch [expr {max($pitch_x, $pitch_y)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
            if {![free_point $x $y]} {
                error "spares: grid point ([expr {$x / $dbu}], [expr {$y / $dbu}]) um is not free"
            }
            lappend points [list $x $y]
        }
    }
}
while {![info exists spare_grid]} {
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            if {[free_point [expr {int($x)}] [expr {int($y)}]]} {
                lappend points [list [expr {int($x)}] [expr {int($y)}]]
            }
        }
    }
    if {[llength $points] >= $spare_groups} break
    set pitch [expr {$pitch * 0.95}]
}
set step [expr {double([llength $points]) / $spare_groups}]
set chosen [lmap index [lsearch -all $points *] {
    expr {int($index / $step) != int(($index + 1) / $step) ? [lindex $points $index] : [continue]}
}]
set chosen [lrange $chosen 0 [expr {$spare_groups - 1}]]

# Groups
set spares {}
set count 0
set group 0
foreach point $chosen {
    lassign $point x y
    set inputs {}
    set kinds [dict create]
    foreach master_name $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [regsub {^sg13g2_} $master_name {}]
        dict incr kinds $kind
        set name [format "spare_%02d_%s_%d" $group $kind [expr {[dict get $kinds $kind] - 1}]]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                [$inst findITerm [$mterm getName]] connect $clock_net
                continue
            }
            lappend inputs [$inst findITerm [$mterm getName]]
        }
        incr count
    }

    # One tie cell for each eight inputs, the fanout limit
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set name [format "spare_%02d_tie_%d" $group $tie_index]
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $group $tie_index]]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend spares $tie
        incr tie_index
    }
    incr group
}
global_connect

# The repairs and the tree leave the spares as they are; the flip-flops stay free, since the tree
# builder stops on a register it may not touch
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spares: %d cells in %d groups (%s), %d tie cells, about %.0f um apart" \
    $count $group [join $spare_group {, }] [expr {[llength $spares] - $count}] [expr {$pitch / $dbu}]]
if {[info exists spare_grid]} {
    puts [format "spares: grid of %d x %d, %.2f x %.2f um" $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
}
