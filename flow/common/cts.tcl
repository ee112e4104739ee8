# Clock tree, then timing repair against the port budgets that follow the tree
source flow/common/lib.tcl
source flow/common/clock_tree.tcl

load_stage $build/9_place.odb
read_constraints $sdc_func

# Placement regions have done their work. The legality check of sign-off reads a region as
# a fence, which the buffers of the tree and the repairs would break where they land in one.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# The scan stitch moves scan ports to nets of their own. A netlist written from the layout
# leaves an input's loads undriven unless its net has the port's name, and joins an inner net
# that kept an output's name to that output, so these nets take their ports' names.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set inner [$block findNet $name]
    if {$inner eq "NULL" && [$bterm getIoType] ne "INPUT"} continue
    if {$inner ne "NULL"} {
        $inner rename [regsub {^([^[]*)} $name {\1_inner}]
    }
    $net rename $name
    incr renamed
}
if {$renamed} {
    puts "ports: $renamed port nets take their ports' names"
}

# Ports
# Every port that switches meets a buffer first, and the repairs keep these buffers
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# Tree
set tree_cells [expr {[info exists cts_cells] ? [list -buf_list $cts_cells] : {}}]
set tree_options [expr {[info exists cts_options] ? $cts_options : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew {*}$tree_cells {*}$tree_options
report_cts -out_file $reports/10_cts.cts.txt

# Spare flip-flops were left free for the tree builder, which stops on a register that it may not
# touch. From here on they are held like the other spares, so that no repair resizes them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets count from the mean clock arrival at the registers, which exists only now
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 10_cts_tree

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
check_placement
check_supplies
check_scan_chains
estimate_parasitics -placement
report_clock_tree 10_cts
report_stage_timing 10_cts
report_design_area

save_stage 10_cts
