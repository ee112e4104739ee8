# Option files of the simulator, from a level's design file
#
# Usage: tclsh tools/sim_files.tcl bench DESIGN_JSON [RTL_FOLDER]
#        tclsh tools/sim_files.tcl macros DESIGN_JSON
#        tclsh tools/sim_files.tcl blocks DESIGN_JSON
# bench: kit models of the SRAM macros, the defines, the own clock gate model, the RTL and the bench. A
# RTL_FOLDER takes the place of rtl/ for every file under it, for a changed copy of the RTL.
# macros: the kit models of the SRAM macros and the defines, for a netlist. blocks: every macro's name.
package require json

lassign $argv mode design_file rtl_folder
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set macros [expr {[dict get $design macros] eq "null" ? {} : [dict get $design macros]}]

if {$mode eq "blocks"} {
    puts [join $macros \n]
    exit 0
}
if {$mode ni {bench macros}} {
    error "sim files: unknown mode $mode"
}

# SRAM models from the kit, with their behavioural cores
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
puts "-D FUNCTIONAL"
puts "--timescale 1ns/1ps"
set cores {}
foreach macro $macros {
    if {![string match RM_IHPSG13_* $macro]} {
        continue
    }
    if {![file exists $sram/$macro.v]} {
        error "sim files: no kit model of $macro"
    }
    puts $sram/$macro.v
    if {[string match RM_IHPSG13_1P_* $macro]} {
        dict set cores $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v 1
    } else {
        dict set cores $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v 1
    }
}
foreach core [dict keys $cores] {
    puts $core
}

# defines of the design and the bench, which a netlist run's bench needs as well
set bench [dict get $design bench]
foreach holder [list $design $bench] {
    if {[dict exists $holder defines] && [dict get $holder defines] ne "null"} {
        foreach define [dict get $holder defines] {
            puts "-D $define"
        }
    }
}
if {$mode eq "macros"} {
    exit 0
}

# clock gate, RTL and bench
puts tb/cells/sg13g2_slgcp_1.sv
foreach file [concat [dict get $design files] [dict get $bench files]] {
    if {$rtl_folder ne "" && [string match rtl/* $file]} {
        set file $rtl_folder/[string range $file 4 end]
    }
    if {![file exists $file]} {
        error "sim files: $file is missing"
    }
    puts $file
}
