# Abstract views of the routed level for the level above: LEF, and a Liberty timing model
# of one corner in a session of its own, on extracted parasitics
source flow/common/lib.tcl
source flow/common/parasitics.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

load_stage $build/final.odb [list $corner]

# The extracted wires come first, so that the budgets' reference pins are chosen on them
read_extracted_parasitics $views/$design

# The timing model would count the clock port's driving cell into every arc
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Each input of a gate timed alone, as the timers that read the view take them
if {[info exists ::env(VIEW_SINGLE_INPUTS)]} {
    source $::env(VIEW_SINGLE_INPUTS)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
if {$corner ne "slow"} {
    exit
}

# LEF
# The abstract keeps the pins and their antenna figures. Its obstructions are replaced: every
# layer of obstruction_layers is blocked over the whole die but for a clearance of one spacing
# around each pin, so that the level above reaches the pins only from outside.
write_abstract_lef $views/$design.abstract.lef
set channel [open $views/$design.abstract.lef]
set text [read $channel]
close $channel

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_points [[$block getDieAreaPolygon] getPoints]

# The die as rectangles: vertical slabs between its corners' x, each cut by its horizontal edges
proc outline_rectangles {points} {
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set edges {}
    foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$y0 == $y1} {
            lappend edges [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0]
        }
    }
    set found {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set middle [expr {($left + $right) / 2.0}]
        set ys [lsort -integer [lmap edge $edges {
            lassign $edge low high y
            expr {$low < $middle && $middle < $high ? $y : [continue]}
        }]]
        foreach {bottom top} $ys {
            lappend found [list $left $bottom $right $top]
        }
    }
    return $found
}

# Die minus holes, as rectangles: vertical slabs between the holes' x edges, each cut in y
proc rectangles_without {box holes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend xs [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
    }
    set xs [lsort -integer -unique $xs]
    set found {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $right && $hx1 > $left && $hy0 < $y1 && $hy1 > $y0} {
                lappend cuts [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
            }
        }
        set bottom $y0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut low high
            if {$low > $bottom} {
                lappend found [list $left $bottom $right $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend found [list $left $bottom $right $y1]
        }
    }
    return $found
}

set obstructions "  OBS\n"
foreach layer_name $obstruction_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    append obstructions "    LAYER $layer_name ;\n"
    set count 0
    foreach die_box [outline_rectangles $die_points] {
        foreach rectangle [rectangles_without $die_box $holes] {
            append obstructions "      RECT [join [lmap value $rectangle { expr {double($value) / $dbu} }]] ;\n"
            incr count
        }
    }
    puts "views: $layer_name obstruction in $count rectangles around [llength $holes] pins"
}
# A die that is not a rectangle gives its outline on the overlap layer, so that the level
# above may place other blocks in the rest of the bounding box
if {[llength [outline_rectangles $die_points]] > 1} {
    set coordinates [concat {*}[lmap point $die_points { lmap value $point { expr {double($value) / $dbu} } }]]
    append obstructions "    LAYER OVERLAP ;\n      POLYGON [join $coordinates] ;\n"
    puts "views: outline of [llength $die_points] corners on the overlap layer"
}
append obstructions "  END\n"

# The level above places the tile in R0 and MX
if {![regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "views: the abstract has no SIZE line"
}
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "views: the abstract has no obstructions to replace"
}
set channel [open $views/$design.lef w]
puts -nonewline $channel $text
close $channel
file delete $views/$design.abstract.lef
puts "views: wrote $views/$design.lef"
