# Synthesis of one level with gatesyn; the level's settings file names its libraries and cells
source $::env(LEVEL_SETTINGS)

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Hardened blocks below this level come in as black boxes, with their Liberty views where
# they exist already.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set synth_blackboxes $::env(SYNTH_BLACKBOXES)
}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    set synth_block_libs $::env(SYNTH_BLOCK_LIBS)
}

# Libraries
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
foreach lib $synth_block_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $synth_dont_use
set_tie_cells -low $tie_low -high $tie_high

# Registers stay as written, with their polarity, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set channel [open $::env(RTL_LIST)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $channel
set options [list -top $design]
foreach folder [split [string trim [expr {[info exists ::env(RTL_INC)] ? $::env(RTL_INC) : ""}]]] {
    if {$folder ne ""} {
        lappend options -include $folder
    }
}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend options -define $define
}
foreach box $synth_blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$files
link_design

# Clock gates stay where the RTL puts them, also those that are always enabled
set gates {}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] in $clock_gate_cells} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gate cells kept"

read_sdc -read_dir /opt/signoff $synth_sdc

# The inner stages beside the netlist guide the equivalence check; they leave the netlist as it is
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_verilog $netlist
