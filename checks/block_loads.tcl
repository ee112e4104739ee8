# Loads on a hardened block's outputs in the level above, from that level's netlist and SPEF

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set corner $::env(LOADS_CORNER)
set block $::env(LOADS_BLOCK)
set instances $::env(LOADS_INSTANCES)
set loads_file $::env(LOADS_FILE)

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $build/handoff/$design.v
link_design $design
set scene [sta::cmd_scene]

# Instances: exactly the listed ones, so that a renamed or added instance is not passed over
set found [lsort [lmap cell [get_cells -hierarchical *] {
    expr {[get_property $cell ref_name] eq $block ? [get_full_name $cell] : [continue]}
}]]
if {$found ne [lsort $instances]} {
    error "block loads: $design holds $block as {$found}, not as {$instances}"
}
set block_cell [lindex [get_lib_cells */$block] 0]
set outputs [lmap pin [get_lib_pins -of_objects $block_cell] {
    expr {![$pin is_bus] && [get_property $pin direction] eq "output" ? [get_name $pin] : [continue]}
}]
if {![llength $outputs]} {
    error "block loads: the view of $block has no outputs"
}

# SPEF
# The flow writes each corner's capacitance scale into the unit, so the unit line is read.
set spef $build/handoff/${design}_$corner.spef
if {![file readable $spef]} {
    error "block loads: no SPEF $spef"
}
set channel [open $spef]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> unit_value unit_name]} {
    error "block loads: $spef has no capacitance unit in pF or fF"
}
set unit [expr {$unit_name eq "PF" ? $unit_value : $unit_value * 1e-3}]

set names [dict create]
set nets [dict create]
set section ""
foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -exact -- [lindex $fields 0] {
        *NAME_MAP { set section names }
        *PORTS { set section "" }
        *D_NET {
            set net [lindex $fields 1]
            set capacitance [lindex $fields 2]
            if {![string is double -strict $capacitance]} {
                error "block loads: unparsed line in $spef: $line"
            }
            dict set nets $net [dict create capacitance $capacitance connections {}]
            set section net
        }
        *CONN {
            if {$section ne "net"} {
                error "block loads: connections outside a net in $spef"
            }
            set section connections
        }
        *I - *P {
            if {$section eq "connections"} {
                dict with nets $net {
                    lappend connections [lrange $fields 0 2]
                }
            }
        }
        *CAP - *RES { set section body }
        *END { set section "" }
        default {
            if {$section eq "names" && [llength $fields] == 2} {
                dict set names [lindex $fields 0] [lindex $fields 1]
            }
        }
    }
}
unset text
# A file cut short (one still being written) ends inside a net
if {$section ne ""} {
    error "block loads: $spef ends inside a net"
}

# Each instance's output nets in the SPEF, by the pin that drives them
set driven [dict create]
dict for {net record} $nets {
    foreach connection [dict get $record connections] {
        lassign $connection kind name direction
        if {$kind ne "*I" || $direction ne "O"} continue
        if {![regexp {^(\*?[^:]+):(.+)$} $name -> instance pin]} continue
        if {[dict exists $names $instance]} {
            set instance [dict get $names $instance]
        }
        if {$instance in $instances} {
            dict set driven $instance [string map {\\ ""} $pin] $net
        }
    }
}

# Load of each output: the wire's extracted capacitance and the pins it drives, the largest over
# the instances. An output with no load in the netlist gives none; any other must be in the SPEF
# with as many receivers as the netlist has.
set largest [dict create]
foreach instance $instances {
    set unloaded {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set name [get_property $pin lib_pin_name]
        if {$name ni $outputs} continue
        set net [$pin net]
        set receivers {}
        set ports {}
        if {$net ne "NULL"} {
            set receivers [lmap other [get_pins -of_objects $net] {
                expr {[get_full_name $other] ne [get_full_name $pin] ? $other : [continue]}
            }]
            set ports [get_ports -quiet -of_objects $net]
        }
        if {![llength $receivers] && ![llength $ports]} {
            lappend unloaded $name
            continue
        }
        if {[llength $ports]} {
            error "block loads: $instance/$name drives the port [get_full_name $ports], whose load is not in the SPEF"
        }
        if {![dict exists $driven $instance $name]} {
            error "block loads: $instance/$name is in no net of $spef"
        }
        set record [dict get $nets [dict get $driven $instance $name]]
        set connections [dict get $record connections]
        if {[llength $connections] != [llength $receivers] + 1} {
            error "block loads: $instance/$name has [expr {[llength $connections] - 1}] receivers in $spef\
                and [llength $receivers] in the netlist"
        }
        set pin_load 0.0
        foreach receiver $receivers {
            if {![$receiver is_load] || [$receiver is_driver]} {
                error "block loads: $instance/$name shares its net with the driver [get_full_name $receiver]"
            }
            set port [$receiver liberty_port]
            if {$port eq "NULL"} {
                error "block loads: [get_full_name $receiver] on $instance/$name has no Liberty pin"
            }
            set pin_load [expr {$pin_load + [sta::capacitance_sta_ui [$port capacitance $scene max]]}]
        }
        set wire_load [expr {[dict get $record capacitance] * $unit}]
        set load [expr {$wire_load + $pin_load}]
        if {![dict exists $largest $name] || $load > [lindex [dict get $largest $name] 0]} {
            dict set largest $name [list $load $instance $wire_load $pin_load [llength $receivers]]
        }
    }
    if {[llength $unloaded]} {
        puts "block loads: $instance drives nothing from [llength $unloaded] outputs ([join $unloaded {, }])"
    }
}
foreach name $outputs {
    if {![dict exists $largest $name]} {
        error "block loads: $name drives nothing at any instance of $block"
    }
}

# Loads in pF, the largest first
file mkdir [file dirname $loads_file]
set channel [open $loads_file w]
puts $channel "# output load instance wire pins receivers ($corner, pF, from $spef)"
set rows [lsort -real -decreasing -index 1 [lmap name $outputs { list $name {*}[dict get $largest $name] }]]
foreach row $rows {
    lassign $row name load instance wire_load pin_load count
    puts $channel [format "%s %.6f %s %.6f %.6f %d" $name $load $instance $wire_load $pin_load $count]
}
close $channel
lassign [lindex $rows 0] name load instance
lassign [lindex $rows end] least_name least_load least_instance
puts [format "block loads: %s, %d outputs of %s over %d instances, %.1f fF (%s at %s) to %.1f fF (%s at %s), in %s" \
    $corner [llength $rows] $block [llength $instances] [expr {$load * 1e3}] $name $instance \
    [expr {$least_load * 1e3}] $least_name $least_instance $loads_file]
