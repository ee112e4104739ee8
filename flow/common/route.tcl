# Detailed routing; the routed database is saved before any extraction
source flow/common/lib.tcl
source flow/common/clock_tree.tcl
source flow/common/parasitics.tcl
file mkdir $build/parasitics

load_stage $build/11_global_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/12_route.drc.rpt -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations} {
    error "route: $violations violations left, see $reports/12_route.drc.rpt"
}
set antennas [check_antennas -report_file $reports/12_route.antenna.txt]
puts "route: $antennas antenna violations"
if {$antennas} {
    error "route: $antennas antenna violations left, see $reports/12_route.antenna.txt"
}
check_scan_chains

check_wiring_faults route

save_stage 12_route

# Timing on extracted parasitics
read_extracted_parasitics $build/parasitics/12_route
report_clock_tree 12_route
report_stage_timing 12_route
report_wire_length -summary
