# Scan order on the legal placement. The chains were stitched on the first global placement,
# and the repairs and detailed placement have moved flip-flops since, so each run of flip-flops
# between two chain elements is walked again on its cells' final places. A run keeps its
# flip-flops and its lockup latch, which moves beside the new last flip-flop. Buffers left with
# no load go.
source flow/common/scan_walk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Buffers and inverters between a scan data pin and the element that drives it
proc scan_path_buffers {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} break
        set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
        if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
        incr count
        set net [[lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
    }
    return $count
}

# A chain as its elements in shift order: flip-flops and latches by instance, blocks by the
# instance and its scan input pin
proc chain_elements {input output} {
    set net [[$::block findBTerm $input] getNet]
    set elements {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan order: the chain from $input reaches [llength $loads] scan pins"
        }
        set iterm [lindex $loads 0 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [[$iterm getMTerm] getName]
            lappend elements [list block $inst $iterm]
            set net [[$inst findITerm [lindex $::scan_outputs [lsearch -exact $::scan_inputs $pin]]] getNet]
            continue
        }
        if {[[$inst getMaster] getName] eq $::lockup_latch} {
            lappend elements [list latch $inst $iterm]
            if {[port_loads [[$inst findITerm Q] getNet]] eq [list $output]} {
                return $elements
            }
        } else {
            lappend elements [list flop $inst $iterm]
        }
        set net [[$inst findITerm Q] getNet]
    }
}

# Scan wire of a chain, as the distance between the centres of each element and the next, and
# the buffers on its scan connections
proc chain_figures {elements} {
    set length 0.0
    set buffers 0
    set previous ""
    foreach element $elements {
        lassign $element kind inst iterm
        if {$previous ne ""} {
            set length [expr {$length + [distance $previous $inst]}]
        }
        incr buffers [scan_path_buffers $iterm]
        set previous $inst
    }
    return [list [expr {$length / 1000.0}] $buffers]
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_Q]
        $iterm connect $net
    }
    return $net
}

set freed {}
set total_before 0.0
set total_after 0.0
foreach input $scan_inputs output $scan_outputs {
    set elements [chain_elements $input $output]
    lassign [chain_figures $elements] length_before buffers_before

    # Runs of flip-flops, each closed by its lockup latch
    set run {}
    foreach element $elements {
        lassign $element kind inst iterm
        if {$kind eq "flop"} {
            lappend run $inst
            continue
        }
        if {[llength $run] > 1 && $kind eq "latch"} {
            # The latch's name gives its segment: scan_lockup_CHAIN_SEGMENT, or scan_lockup_CHAIN
            # for the last
            if {![regexp {^scan_lockup_\d+(?:_(\d+))?$} [$inst getName] -> index]} {
                error "scan order: [$inst getName] is not a lockup latch of the stitch"
            }
            if {$index eq ""} {
                set index [expr {[llength $scan_segments] - 1}]
            }
            set walk [lindex $scan_segments $index 2]
            set flops [lmap flop $run { concat [list [$flop getName]] [centre $flop] }]
            switch $walk {
                columns { set order [lindex [walk_columns $flops 1 $scan_column_width] 0] }
                rows    { set order [lindex [walk_rows $flops 1 $scan_column_width] 0] }
                default { error "scan order: unknown walk '$walk'" }
            }

            # The new order takes the net that reached the run's first scan data pin
            set head [[[lindex $run 0] findITerm SCD] getNet]
            set previous $head
            foreach name $order {
                set flop [$block findInst $name]
                set data [$flop findITerm SCD]
                set old [$data getNet]
                if {$old ne $previous} {
                    $data disconnect
                    $data connect $previous
                    lappend freed $old
                }
                set previous [q_net $flop]
            }
            set latch_data [$inst findITerm D]
            if {[$latch_data getNet] ne $previous} {
                lappend freed [$latch_data getNet]
                $latch_data disconnect
                $latch_data connect $previous
            }

            # The latch and its tie cell beside the new last flip-flop
            set last [lindex [lmap name $order { $block findInst $name }] end]
            set box [$last getBBox]
            foreach name [list [$inst getName] [regsub {^scan_lockup_} [$inst getName] scan_lockup_high_]] {
                set cell [$block findInst $name]
                if {$cell ne "NULL"} {
                    $cell setLocation [$box xMin] [$box yMin]
                    $cell setPlacementStatus PLACED
                }
            }
        }
        set run {}
    }

    set elements [chain_elements $input $output]
    lassign [chain_figures $elements] length_after buffers_after
    puts [format "scan: chain from %s, scan wire %.2f mm before the new order, %.2f mm after, buffers on scan connections %d before, %d after" \
        $input $length_before $length_after $buffers_before $buffers_after]
    set total_before [expr {$total_before + $length_before}]
    set total_after [expr {$total_after + $length_after}]
}

# Buffers and inverters whose outputs nothing reads any longer
set removed 0
set candidates {}
foreach net [lsort -unique $freed] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [$iterm getInst]
        }
    }
}
while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set source [$input getNet]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    if {$source ne "NULL"} {
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
}
puts [format "scan: new order on the legal placement, scan wire %.2f mm before, %.2f mm after, %d buffers without loads removed" \
    $total_before $total_after $removed]
