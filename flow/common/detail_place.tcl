# Spare cells, detailed placement and the scan order on it, and the placed design as DEF for
# tools that can't read the database
source flow/common/lib.tcl

load_stage $build/8_repair.odb
read_constraints $sdc_func

if {[info exists spare_group] && ![info exists spare_units]} {
    source flow/common/spare_cells.tcl
}

detailed_placement

# Scan order, then the moved lockup latches made legal
source flow/common/scan_order.tcl
detailed_placement

# Spare groups placed by unit were held where their plan put them (spare_units.tcl), and are
# free again for the later stages
if {[info exists spare_units]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Spare groups on a grid are held where they were made legal for the rest of the flow, since the
# tile's spare distance leaves no room for the tree stage's legalization to move them
if {[info exists spare_grid]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
optimize_mirroring
check_placement
check_supplies
check_macros
check_scan_chains
estimate_parasitics -placement
report_stage_timing 9_place
report_design_area

save_stage 9_place
write_def $build/9_place.def
