# Hand-off views of the routed level, one mode a session: its constraints as the layout
# resolves them, and with the main mode the netlist and the parasitics of every corner
source flow/common/lib.tcl
source flow/common/parasitics.tcl

set mode $::env(HANDOFF_MODE)
set handoff $build/handoff
file mkdir $handoff

# The budgets' reference registers are chosen at slow alone, as in release 1.0
load_stage $build/final.odb slow

# Constraints, with the budgets referred to the tree's mean arrival on the extracted wires
read_extracted_parasitics $handoff/${design}_$mode
set ::clock_tree_built 1
unset -nocomplain ::clk_period_ns
if {[dict exists $mode_periods $mode]} {
    set ::clk_period_ns [dict get $mode_periods $mode]
}
read_constraints [set sdc_$mode]
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff/${design}_$mode.sdc

puts "handoff: wrote $handoff/${design}_$mode.sdc"
if {$mode ne "func"} {
    exit
}

# Netlist without fill and tap cells, which carry no logic, and one with supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_supplies.v
puts "handoff: wrote $handoff/$design.v and $handoff/${design}_supplies.v"

# Parasitics
foreach {corner file} [write_extracted_parasitics $handoff/$design {slow typical fast}] {
    puts "handoff: wrote $file"
}
