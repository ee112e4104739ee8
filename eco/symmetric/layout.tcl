# Release 2.1 on release 2.0's routed top: the symmetric output range in metal alone
#
# Spare gates of the output stage's groups take the output register's bits and give the ports'
# bit 0 of I and Q, and the flag's input, anew (specification, section Symmetric output range).
# No cell is added, removed, moved or resized. Spare inputs leave their tie nets, three cells take
# their input from a new gate, and only the nets whose pins changed are routed again.
source flow/common/lib.tcl
source flow/common/parasitics.tcl
file mkdir $build/parasitics $reports

load_stage $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gates: cell and its pins. <i0> to <i11> and <q0> to <q11> are the output register's bits of I
# and Q, <mark> the saturated mark; other names are new nets. A pin not listed keeps its tie, so
# the inverters named one_* give a constant 1.
set gates {
    spare_126_inv_2_0   {Y symmetric_one_i}
    spare_126_inv_2_1   {A <i0> Y symmetric_i_b0_n}
    spare_126_nor2_2_0  {A <i3> B <i4> Y symmetric_i_zero_34}
    spare_126_o21ai_1_0 {A1 <i5> A2 <i6> B1 symmetric_one_i Y symmetric_i_zero_56}
    spare_126_nand2_2_0 {A symmetric_i_zero_34 B symmetric_i_zero_56 Y symmetric_i_any_3_6}
    spare_130_nor2_2_0  {A <i7> B <i8> Y symmetric_i_zero_78}
    spare_130_o21ai_1_0 {A1 <i1> A2 <i2> B1 symmetric_one_i Y symmetric_i_zero_12}
    spare_130_nand2_2_0 {A symmetric_i_zero_78 B symmetric_i_zero_12 Y symmetric_i_any_1278}
    spare_130_inv_2_0   {A <i9> Y symmetric_i_b9_n}
    spare_130_inv_2_1   {A <i10> Y symmetric_i_b10_n}
    spare_130_nand2_2_1 {A symmetric_i_b9_n B symmetric_i_b10_n Y symmetric_i_any_9_10}
    spare_126_mux2_2_0  {S symmetric_i_any_3_6 A1 symmetric_i_any_3_6 A0 symmetric_i_any_1278 X symmetric_i_any_1_8}
    spare_128_mux2_2_0  {S <i11> A0 symmetric_one_q A1 symmetric_i_any_9_10 X symmetric_i_not_top}
    spare_125_nor2_2_0  {A symmetric_i_any_1_8 B symmetric_i_not_top Y symmetric_i_top}
    spare_125_inv_2_0   {A symmetric_i_top Y symmetric_i_top_n}
    spare_125_nand2_2_0 {A symmetric_i_b0_n B symmetric_i_top_n Y symmetric_i_port_b0}
    spare_126_nand2_2_1 {A symmetric_i_port_b0 B symmetric_i_b0_n Y symmetric_i_minimum_n}

    spare_123_inv_2_0   {Y symmetric_one_q}
    spare_123_inv_2_1   {A <q0> Y symmetric_q_b0_n}
    spare_128_nor2_2_0  {A <q5> B <q8> Y symmetric_q_zero_58}
    spare_128_o21ai_1_0 {A1 <q2> A2 <q7> B1 symmetric_one_q Y symmetric_q_zero_27}
    spare_128_nand2_2_0 {A symmetric_q_zero_58 B symmetric_q_zero_27 Y symmetric_q_any_2578}
    spare_123_nor2_2_0  {A <q1> B <q3> Y symmetric_q_zero_13}
    spare_123_o21ai_1_0 {A1 <q4> A2 <q6> B1 symmetric_one_q Y symmetric_q_zero_46}
    spare_123_nand2_2_0 {A symmetric_q_zero_13 B symmetric_q_zero_46 Y symmetric_q_any_1346}
    spare_128_inv_2_0   {A <q9> Y symmetric_q_b9_n}
    spare_128_inv_2_1   {A <q10> Y symmetric_q_b10_n}
    spare_128_nand2_2_1 {A symmetric_q_b9_n B symmetric_q_b10_n Y symmetric_q_any_9_10}
    spare_123_mux2_2_0  {S <q11> A0 symmetric_one_q A1 symmetric_q_any_9_10 X symmetric_q_not_top}
    spare_125_mux2_2_0  {S symmetric_q_any_2578 A1 symmetric_q_any_2578 A0 symmetric_q_any_1346 X symmetric_q_any_1_8}
    spare_125_o21ai_1_0 {A1 symmetric_q_any_1_8 A2 symmetric_q_not_top B1 symmetric_q_b0_n Y symmetric_q_port_b0}
    spare_125_nand2_2_1 {A symmetric_q_port_b0 B symmetric_q_b0_n Y symmetric_q_minimum_n}

    spare_127_nand2_2_0 {A symmetric_i_minimum_n B symmetric_q_minimum_n Y symmetric_minimum}
    spare_127_mux2_2_0  {S <mark> A1 <mark> A0 symmetric_minimum X symmetric_clipped}
}

proc register_q {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return [[$inst findITerm Q] getNet]
}
proc output_register {bit} {
    return "u_output.m_axis_tdata\\\[$bit\\\]\$_DFF_PN0_"
}

set roles [dict create mark [register_q {u_output.saturated$_DFF_PN0_}]]
for {set bit 0} {$bit < 12} {incr bit} {
    dict set roles i$bit [register_q [output_register $bit]]
    dict set roles q$bit [register_q [output_register [expr {$bit + 12}]]]
}

# The one load of a register output that is neither a scan input nor a spare
proc path_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] in {SCD SCE} || [string match spare_* $name]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "eco: [$net getName] has [llength $loads] loads besides scan and spares"
    }
    return [lindex $loads 0]
}
set moved_pins [list [path_load [dict get $roles mark]] symmetric_clipped]

# Port drivers of bit 0 of I and Q. Hold repair had put a delay cell before each port, which the
# change's gates now make up for. Left in the path, it made the reset's assertion reach the port
# late (run record of the change), so a spare buffer of the nearest group drives the port
# instead, and the delay cell's output is left open.
set port_drivers {
    m_axis_tdata[0]  spare_125_buf_4_0 symmetric_i_port_b0
    m_axis_tdata[12] spare_123_buf_4_0 symmetric_q_port_b0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routing state before any change, so that the changed nets alone are routed again
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Connections
set touched_nets [dict create]
set new_nets {}
set mapping {}
set tapped {}
proc net_for {target} {
    if {[regexp {^<(.*)>$} $target -> role]} {
        return [dict get $::roles $role]
    }
    set net [$::block findNet $target]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $target]
        lappend ::new_nets $target
    }
    return $net
}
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
        set net [net_for $target]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_low_* [$old getName]]} {
                error "eco: $name/$pin is on [$old getName], not on a tie net"
            }
            $old setDoNotTouch 0
            $iterm disconnect
            dict set touched_nets [$old getName] 1
        }
        $iterm connect $net
        dict set touched_nets [$net getName] 1
        lappend mapping [list $name $pin [$net getName]]
        if {[string match <*> $target]} {
            lappend tapped [list $name $pin $target]
        }
    }
    $inst setDoNotTouch 1
}
foreach {iterm target} $moved_pins {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set old [$iterm getNet]
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin moves to $target, which no gate drives"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touch
    dict set touched_nets [$old getName] 1
    dict set touched_nets $target 1
    lappend mapping [list [$inst getName] $pin $target]
    puts "eco: [$inst getName]/$pin ([[$inst getMaster] getName]) moves from [$old getName] to $target"
}

foreach {port buffer source} $port_drivers {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
        error "eco: port $port has [llength $drivers] drivers"
    }
    set old [lindex $drivers 0]
    set inst [$old getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $old disconnect
    $inst setDoNotTouch $touch
    set spare [$block findInst $buffer]
    $spare setDoNotTouch 0
    set input [$spare findITerm A]
    set tie [$input getNet]
    if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
        error "eco: $buffer/A is not on a tie net"
    }
    $input disconnect
    $input connect [$block findNet $source]
    [$spare findITerm X] connect $net
    $spare setDoNotTouch 1
    foreach name [list [$tie getName] $source [$net getName]] {
        dict set touched_nets $name 1
    }
    lappend mapping [list $buffer A $source] [list $buffer X [$net getName]] [list [$inst getName] [[$old getMTerm] getName] open]
    puts "eco: $port driven by $buffer from $source; [$inst getName] ([[$inst getMaster] getName]) left with its output open"
}

# A tie cell whose loads all left keeps its net, so that it stays in the netlist as it was
set idle_ties {}
foreach net [$block getNets] {
    if {![string match spare_*_low_* [$net getName]] || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        lappend idle_ties [[$iterm getInst] getName]
    }
}

# Every new net has one driver and at least one load
foreach name $new_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: $name has $drivers drivers and $loads loads"
    }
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
detailed_route -output_drc $reports/eco_symmetric.drc.rpt -top_routing_layer $route_top_layer -verbose 1

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after detailed routing"
if {$violations} {
    error "eco: $violations routing violations left, see $reports/eco_symmetric.drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_symmetric.antenna.txt]
puts "eco: $antennas antenna violations"
if {$antennas} {
    error "eco: $antennas antenna violations, see $reports/eco_symmetric.antenna.txt"
}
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
set channel [open $reports/eco_symmetric.changes.txt w]
puts $channel "# Metal-only change: spare pins and moved inputs with their new nets, new nets, tie cells left"
puts $channel "# without a load, nets routed again, and nets whose wires the router moved to make way"
foreach entry $mapping {
    puts $channel "connect [join $entry { }]"
}
foreach name $new_nets {
    puts $channel "new_net $name"
}
foreach name $idle_ties {
    puts $channel "tie_without_load $name"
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

# Distance of each tapped register from the group and from the spare that tap it, and the routed
# length of each changed net before and after (run record of the change)
set channel [open $reports/eco_symmetric.spares.txt w]
puts $channel "# spare pin, tapped register, distance from the register to the group's centre and to the spare (um, Manhattan), routed length of its net before and after (um)"
set group_centres [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    if {[string match *_tie_* [$inst getName]]} continue
    dict lappend group_centres $group [inst_centre $inst]
}
proc group_centre {group} {
    set xs 0
    set ys 0
    foreach point [dict get $::group_centres $group] {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
    }
    set count [llength [dict get $::group_centres $group]]
    return [list [expr {$xs / double($count)}] [expr {$ys / double($count)}]]
}
proc um_distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}
proc routed_length {name wires} {
    if {![dict exists $wires $name]} {
        return 0.0
    }
    expr {[lindex [dict get $wires $name] 0] / double($::dbu)}
}
set wires_after [net_wires]
foreach entry $tapped {
    lassign $entry name pin role
    regexp {^spare_(\d+)_} $name -> group
    set net [dict get $roles [string trim $role <>]]
    set register [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    set place [inst_centre $register]
    puts $channel [format "%s/%s %s %.1f %.1f %.1f %.1f" $name $pin [$register getName] \
        [um_distance $place [group_centre $group]] [um_distance $place [inst_centre [$block findInst $name]]] \
        [routed_length [$net getName] $wires_before] [routed_length [$net getName] $wires_after]]
}
puts $channel "# port, spare buffer driving it, distance from the buffer to the port's pin (um)"
foreach {port buffer source} $port_drivers {
    set box [[$block findBTerm $port] getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $channel [format "%s %s %.1f" $port $buffer [um_distance $pin [inst_centre [$block findInst $buffer]]]]
}
puts $channel "# net, routed length before and after (um)"
foreach name [lsort [dict keys $touched_nets]] {
    puts $channel [format "%s %.1f %.1f" $name [routed_length $name $wires_before] [routed_length $name $wires_after]]
}
close $channel

read_extracted_parasitics $build/parasitics/eco_symmetric
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing eco_symmetric
# Setup slack at each used spare's output, worst of the session's corners
set channel [open $reports/eco_symmetric.slack.txt w]
puts $channel "# spare, output pin's net, setup slack (ns)"
foreach {name pins} $gates {
    foreach {pin target} $pins {
        if {$pin ni {Y X}} continue
        puts $channel [format "%s %s %.3f" $name $target [get_property [get_pins $name/$pin] slack_max]]
    }
}
foreach {port buffer source} $port_drivers {
    puts $channel [format "%s %s %.3f" $buffer $port [get_property [get_pins $buffer/X] slack_max]]
}
close $channel
foreach net {symmetric_i_port_b0 symmetric_q_port_b0 symmetric_clipped} {
    report_checks -through [get_nets $net] -format full_clock_expanded -fields {cap slew} -digits 3
    report_checks -through [get_nets $net] -path_delay min -digits 3
}
puts [format "eco: %d pins connected, %d new nets, %d tie cells without a load, %d nets routed again, %d more moved by the router" \
    [llength $mapping] [llength $new_nets] [llength $idle_ties] [dict size $touched_nets] [llength $moved_wires]]
