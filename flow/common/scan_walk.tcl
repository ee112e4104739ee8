# Strips of equal flip-flop counts, one a chain. Columns: strips from south to north, each
# walked column by column from west to east, up one column and down the next. Rows: strips
# from west to east, each walked row by row from north to south, and back and forth so that
# the walk ends at the west end of its southmost row.
proc walk_columns {flops chains width} {
    set flops [lsort -real -index 2 $flops]
    set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set keyed [lmap flop $strip {
            set column [expr {int([lindex $flop 1] / $width)}]
            set height [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
            list $column $height [lindex $flop 0]
        }]
        lappend orders [lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 2 }]
    }
    return $orders
}

proc walk_rows {flops chains width} {
    set flops [lsort -real -index 1 $flops]
    set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set rows [lmap flop $strip { expr {int([lindex $flop 2] / $width)} }]
        set south [expr {[llength $rows] ? [tcl::mathfunc::min {*}$rows] : 0}]
        set keyed [lmap flop $strip row $rows {
            set along [expr {($row - $south) % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
            list $row $along [lindex $flop 0]
        }]
        lappend orders [lmap flop [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 2 }]
    }
    return $orders
}
