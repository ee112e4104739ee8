# Timing and electrical repair of the routed layout on extracted parasitics
source flow/common/lib.tcl
source flow/common/clock_tree.tcl
source flow/common/parasitics.tcl
source flow/common/port_balance.tcl
file mkdir $build/parasitics

foreach name {eco_setup_margin eco_hold_margin eco_slew_margin eco_cap_margin} {
    if {![info exists $name]} {
        error "eco: the settings have no $name"
    }
}

# Endpoints under the setup or hold margin at either corner, and pins over their limits
proc eco_violations {} {
    set setup 0
    set hold 0
    foreach pin [sta::endpoints] {
        if {[get_property $pin slack_max] < $::eco_setup_margin} {
            incr setup
        }
        if {[get_property $pin slack_min] < $::eco_hold_margin} {
            incr hold
        }
    }
    return [dict create setup $setup hold $hold slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
}

proc report_violations {when counts} {
    puts [format "eco: %s %d endpoints under the setup margin, %d under the hold margin, %d slew, %d capacitance and %d fanout violations" \
        $when {*}[dict values $counts]]
}

# Pins of each net, with their cells' masters, places and orientations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc net_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set wires [$net getName] [list [$wire getLength] [$wire length] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $wires
}

# Clock nets with the names of their pins, and the masters of the cells that drive them
proc clock_structure {} {
    set structure {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend pin [[$inst getMaster] getName]
            }
            lappend pins $pin
        }
        lappend structure [list [$net getName] [lsort $pins]]
    }
    return [lsort $structure]
}

proc spare_cells {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }]
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] $nets]
    }
    return [lsort $state]
}

set started [clock seconds]
load_stage $build/12_route.odb

# Violations, with the budgets' reference pins chosen on the extracted wires as in the hand-off
# constraints
read_extracted_parasitics $build/parasitics/13_eco_before
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing 13_eco_before
set counts_before [eco_violations]
report_violations before $counts_before
set changes_file $reports/13_eco.changes.txt

# The level's own repair of paths that the stock repair does not time
set level_failures 0
if {[info exists eco_script]} {
    source $eco_script
    set level_failures [eco_level_failures]
}

# A clean layout goes on as it is. The file copy keeps the routed database's time, so the copy
# is given the current one, or make would run the stage again.
if {![tcl::mathop::+ {*}[dict values $counts_before]] && !$level_failures
    && [sta::max_slew_check_slack_limit] >= $eco_slew_margin / 100.0
    && [sta::max_capacitance_check_slack_limit] >= $eco_cap_margin / 100.0} {
    file copy -force $build/12_route.odb $build/13_eco.odb
    file mtime $build/13_eco.odb [clock seconds]
    set channel [open $changes_file w]
    puts $channel "# No changes: 13_eco.odb is a copy of 12_route.odb"
    close $channel
    puts "eco: nothing to repair"
    puts "stage: wrote $build/13_eco.odb"
    exit
}

# State before the repair
set block [ord::get_db_block]
set masters [dict create]
set statuses [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
set wires_before [net_wires]
set clocks_before [clock_structure]
set spares_before [spare_cells]

# Spare cells stay as they are. Those without dont_touch (the flip-flops, which the tree
# builder must be free to clock) get it for the repair alone.
set free_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend free_spares [$inst getName]
    }
}
if {[llength $free_spares]} {
    set_dont_touch [get_cells $free_spares]
}

# Repair
# Hold comes first: a setup repair that costs hold slack is taken back while hold still
# fails. Hold repair aims 1 ps under the margin, because at the margin itself it also pads
# ends that meet hold narrowly, and that padding took the chain outputs' setup slack. The
# last gasp of setup repair may change the clock tree, so it is left out.
# A level may keep its clock nets on layers of their own
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    set_routing_layers -signal $signal_layers
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$level_failures} {
    eco_level_repair
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin [expr {$eco_hold_margin - 0.001}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
if {[info exists eco_balance_ports]} {
    balance_ports $eco_balance_ports
}

# New, resized and moved cells are legalized, all others stay where they are
set added {}
set resized {}
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
        lappend resized [list $name [dict get $masters $name] $master]
        $inst setPlacementStatus PLACED
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
        lappend moved_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set removed [lmap name [dict keys $masters] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
detailed_placement
if {[llength $free_spares]} {
    unset_dont_touch [get_cells $free_spares]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement
global_connect
check_supplies
report_design_area

if {[spare_cells] ne $spares_before} {
    error "eco: the repair changed spare cells"
}
if {[clock_structure] ne $clocks_before} {
    error "eco: the repair changed the clock tree"
}

# Nets whose pins changed or moved lose their wires and are routed again
set pins_after [net_pins]
set rerouted [dict create]
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
}
set removed_nets [lmap name [dict keys $pins_before] { expr {[dict exists $pins_after $name] ? [continue] : $name} }]
global_route -end_incremental
detailed_route -output_drc $reports/13_eco.drc.rpt -top_routing_layer $route_top_layer -verbose 1

# Checks as after detailed routing
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after detailed routing"
if {$violations} {
    error "eco: $violations routing violations left, see $reports/13_eco.drc.rpt"
}
set antennas [check_antennas -report_file $reports/13_eco.antenna.txt]
puts "eco: $antennas antenna violations"
if {$antennas} {
    error "eco: $antennas antenna violations left, see $reports/13_eco.antenna.txt"
}
check_scan_chains
check_wiring_faults eco

# Other nets that the router moved to make way
set moved_wires {}
dict for {name wire} [net_wires] {
    if {[dict exists $rerouted $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        lappend moved_wires $name
    }
}

# Change log
set channel [open $changes_file w]
puts $channel "# Changes to 12_route.odb: cells added (with the master), resized (old and new master), moved"
puts $channel "# (from and to, in um) and removed, nets removed, nets routed again, and nets whose wires the"
puts $channel "# router moved to make way"
foreach name [lsort $added] {
    puts $channel "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach change [lsort -index 0 $resized] {
    puts $channel "resized [join $change { }]"
}
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort $moved_cells] {
    lassign [lindex [dict get $places $name] 0] x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    puts $channel [format "moved %s %.2f %.2f to %.2f %.2f" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
}
foreach name [lsort $removed] {
    puts $channel "removed $name [dict get $masters $name]"
}
foreach name [lsort $removed_nets] {
    puts $channel "removed_net $name"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $channel "rerouted $name"
}
foreach name [lsort $moved_wires] {
    puts $channel "wire_moved $name"
}
close $channel

save_stage 13_eco

# Timing on a fresh extraction
read_extracted_parasitics $build/parasitics/13_eco
report_clock_tree 13_eco
report_stage_timing 13_eco
report_violations after [eco_violations]
if {[info exists eco_script]} {
    eco_level_failures
}
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets routed again, %d more moved by the router, see %s" \
    [llength $added] [llength $resized] [llength $moved_cells] [llength $removed] [dict size $rerouted] [llength $moved_wires] $changes_file]
puts "eco: repair, routing and checks took [expr {[clock seconds] - $started}] s"
