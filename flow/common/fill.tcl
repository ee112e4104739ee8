# Fill cells in the row gaps, and the final database and DEF
source flow/common/lib.tcl
source flow/common/clock_tree.tcl
source flow/common/parasitics.tcl
file mkdir $build/parasitics

load_stage $build/13_eco.odb

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_scan_chains
check_wiring_faults fill
report_design_area

save_stage 14_fill
write_db $build/final.odb
write_def $build/final.def
puts "fill: wrote $build/final.odb and $build/final.def"

# The level's own finish of the final DEF: vias as plain shapes
if {[info exists final_def_script]} {
    source $final_def_script
}

# Timing on extracted parasitics, after the DEF is written. The wires come first, so that the
# budgets' reference pins are chosen on them, as in the hand-off constraints.
read_extracted_parasitics $build/parasitics/14_fill
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_clock_tree 14_fill
report_stage_timing 14_fill

# The same at 140 MHz. The clocks go first, since a clock defined anew is a warning, which stops
# the reading of the constraints.
delete_clock [all_clocks]
set ::clk_period_ns [dict get $mode_periods func]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing 14_fill_func
