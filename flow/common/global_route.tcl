# Global routing on the signal layers, timing repair on the global routes, antenna repair
source flow/common/lib.tcl
source flow/common/clock_tree.tcl

load_stage $build/10_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# The level's own set-up: diodes at the pins of hardened blocks
if {[info exists route_script]} {
    source $route_script
}

# A level may keep its clock nets on layers of their own
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    set_routing_layers -signal $signal_layers
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/11_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 11_global_route_first

# Repair on the global routes; the changed nets are routed again
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
set violations [check_antennas]
puts "route: $violations antenna violations on the global routes"
if {$violations} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
    set violations [check_antennas -report_file $reports/11_global_route.antenna.txt]
    puts "route: $violations antenna violations after repair"
}

check_scan_chains
estimate_parasitics -global_routing
report_clock_tree 11_global_route
report_stage_timing 11_global_route
report_design_area

save_stage 11_global_route
