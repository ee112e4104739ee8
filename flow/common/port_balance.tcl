# Output ports between two budgets
# A path to such a port must arrive early enough for the setup budget at the slow corner and
# late enough for the hold budget at the fast one. Hold repair pads it a whole buffer at a time,
# and a buffer costs about two and a half times as much at slow as it gains at fast, so a padded
# path can end far above its hold margin and below its setup margin. Here the buffers on each
# such path are made faster or taken out, one at a time, while that raises the smaller of the
# path's two slacks and no other hold check falls below it.

# Faster cells of the same function, one step each
set balance_faster {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_1
    sg13g2_buf_1 sg13g2_buf_2
}
set balance_steps 8

proc balance_slacks {port} {
    set setup [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    return [list $setup $hold]
}

# Buffers on the port's latest path after its launching register, each with one load
proc balance_buffers {port} {
    set block [ord::get_db_block]
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set found {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} continue
        set output [[$inst findITerm X] getNet]
        if {[$output getITermCount] + [$output getBTermCount] != 2} continue
        lappend found [$inst getName]
    }
    return $found
}

# Cell delay of each buffer on the port's latest path at slow and its earliest at fast
proc balance_delays {port} {
    set delays [dict create]
    foreach {kind corner} {max slow min fast} {
        set path [lindex [find_timing_paths -to $port -path_delay $kind -corner $corner] 0]
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
                dict set delays [get_full_name [get_cells -of_objects $pin]] $kind [expr {$arrival - $previous}]
            }
            set previous $arrival
        }
    }
    return $delays
}

# A buffer is taken out only between two cells, so that it can be put back on its load. Its
# effect is judged from its delays, since taking it out and back would leave its wires to be
# routed again.
proc balance_removal {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[$input getBTermCount] || [$output getBTermCount]} {
        return ""
    }
    set loads [lmap iterm [$output getITerms] {
        expr {[$iterm getInst] eq $inst ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set master [[$inst getMaster] getName]
    return [list "$name $master taken out" [list remove_buffers $name] \
        [list insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name $name]]
}

proc balance_port {port} {
    set name [get_full_name $port]
    lassign [balance_slacks $port] setup hold
    set start [list $setup $hold]
    set changes {}
    for {set step 0} {$step < $::balance_steps && $setup < $hold} {incr step} {
        set design_hold [sta::worst_slack -min]
        set best [expr {min($setup, $hold)}]
        set chosen ""
        set delays [balance_delays $port]

        # Faster cells, each tried and taken back
        foreach buffer [balance_buffers $port] {
            set master [[[ord::get_db_block] findInst $buffer] getMaster]
            if {![dict exists $::balance_faster [$master getName]]} continue
            set faster [dict get $::balance_faster [$master getName]]
            replace_cell $buffer $faster
            lassign [balance_slacks $port] new_setup new_hold
            set worst_hold [sta::worst_slack -min]
            replace_cell $buffer [$master getName]
            set value [expr {min($new_setup, $new_hold)}]
            if {$worst_hold < min($design_hold, $new_hold) || $value <= $best + 0.001} continue
            set best $value
            set chosen [list "$buffer [$master getName] to $faster" [list replace_cell $buffer $faster] \
                [list replace_cell $buffer [$master getName]]]
        }

        # Buffers taken out, judged from their delays with 5 ps in hand
        foreach buffer [balance_buffers $port] {
            if {![dict exists $delays $buffer max] || ![dict exists $delays $buffer min]} continue
            set move [balance_removal $buffer]
            if {$move eq ""} continue
            set value [expr {min($setup + [dict get $delays $buffer max], $hold - [dict get $delays $buffer min]) - 0.005}]
            if {$value <= $best + 0.001} continue
            set best $value
            set chosen $move
        }
        if {$chosen eq ""} break

        lassign $chosen text apply undo
        {*}$apply
        lassign [balance_slacks $port] new_setup new_hold
        if {[sta::worst_slack -min] < min($design_hold, $new_hold) || min($new_setup, $new_hold) <= min($setup, $hold)} {
            {*}$undo
            puts "eco: $name: $text taken back"
            break
        }
        lappend changes $text
        set setup $new_setup
        set hold $new_hold
    }
    if {[llength $changes]} {
        puts [format "eco: %s setup %.3f hold %.3f ns, now %.3f and %.3f: %s" $name {*}$start $setup $hold \
            [join $changes {, }]]
    }
    return [llength $changes]
}

proc balance_ports {patterns} {
    set changed 0
    set ports {}
    foreach port [get_ports $patterns] {
        lappend ports [list [lindex [balance_slacks $port] 0] $port]
    }
    foreach row [lsort -real -index 0 $ports] {
        incr changed [balance_port [lindex $row 1]]
    }
    puts "eco: $changed buffers made faster or taken out on [llength $ports] ports between two budgets"
    return $changed
}
