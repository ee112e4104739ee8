# Each check of the layout flow is run once on a bad input and must stop the stage.
# Runs in tclsh; the stage command comes from the environment, the bad inputs are made
# under the level's build folder.

set root [pwd]
set settings $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set guards $build/guards
file delete -force $guards
file mkdir $guards
source $settings

# A settings file that is the level's own with some lines added
proc settings_with {name lines} {
    set file $::guards/$name/settings.tcl
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel "source $::settings"
    puts $channel [join $lines \n]
    close $channel
    return $file
}

# Runs a stage; the guard holds if the stage fails with the expected words in its log
set passed 0
set failed 0
proc expect_failure {name stage settings words} {
    set folder $::guards/$name
    file mkdir $folder
    set log $folder/$stage.log
    set ::env(LEVEL_SETTINGS) $settings
    set ::env(BUILD_DIR) $folder
    set status [catch {exec {*}$::env(LAYOUT) flow/common/$stage.tcl > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$status && [string first $words $text] >= 0} {
        puts "guard $name: PASS, $stage stopped with '$words'"
        incr ::passed
    } else {
        puts "guard $name: FAIL, $stage [expr {$status ? "stopped without '$words'" : "went through"}]"
        incr ::failed
    }
}

proc write_file {file text} {
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# A constraint that names a port the design lacks
file mkdir $guards/unmatched
write_file $guards/unmatched/func.sdc [join [list \
    "source $root/$sdc_func" \
    {set_input_delay 1.0 -clock clk [get_ports no_such_port]}] \n]
expect_failure unmatched floorplan \
    [settings_with unmatched [list "set sdc_func $guards/unmatched/func.sdc"]] "constraints:"

# An output without a delay
set output [lindex [lsort [lmap bit [split [exec grep -o {^ *output [^;]*;} $::env(SYNTH_NETLIST)] \n] {
    lindex [string trim $bit " ;"] end
}]] 0]
file mkdir $guards/unconstrained
write_file $guards/unconstrained/func.sdc [join [list \
    "source $root/$sdc_func" \
    "unset_output_delay -clock clk \[get_ports [list $output]\]"] \n]
expect_failure unconstrained floorplan \
    [settings_with unconstrained [list "set sdc_func $guards/unconstrained/func.sdc"]] "check_setup"

# A grid whose rails do not reach the straps. The tile joins its rails to Metal4, the tops to
# TopMetal1, so the connection is found by its lower layer.
file mkdir $guards/open_grid
set channel [open $grid_script]
set grid [read $channel]
close $channel
if {![regsub -line -all {^add_pdn_connect .*-layers \{Metal1 [^\}]*\}.*$} $grid {} open_grid]} {
    error "guards: $grid_script has no connection from the Metal1 rails to take out"
}
write_file $guards/open_grid/grid.tcl $open_grid
file copy $build/4_pins.odb $guards/open_grid/4_pins.odb
expect_failure open_grid grid \
    [settings_with open_grid [list "set grid_script $guards/open_grid/grid.tcl"]] "PSM-0069"

# Supply pins that no global connection reaches
file mkdir $guards/open_rule
if {![regsub -line -all {\^VSS\$} $grid {^VSS_ALONE$} rule_grid]} {
    error "guards: $grid_script has no global connection of the VSS pins to rename"
}
write_file $guards/open_rule/grid.tcl $rule_grid
file copy $build/4_pins.odb $guards/open_rule/4_pins.odb
expect_failure open_rule grid \
    [settings_with open_rule [list "set grid_script $guards/open_rule/grid.tcl"]] "supplies:"

# A cell whose supply pin is left open, a macro half outside the core and a broken scan
# chain, each made from a stage's database by a short script
proc edited_stage {name stage edit} {
    set folder $::guards/$name
    file mkdir $folder
    write_file $folder/edit.tcl [join [list \
        "source flow/common/lib.tcl" \
        "load_stage $::build/$stage.odb" \
        {foreach lef $macro_lefs { read_lef $lef }} \
        $edit \
        "write_db $folder/$stage.odb"] \n]
    set ::env(BUILD_DIR) $folder
    exec {*}$::env(LAYOUT) $folder/edit.tcl > $folder/edit.log 2>@1
}

set ::env(LEVEL_SETTINGS) $settings
edited_stage open_supply 5_grid {
    set inst [lindex [[ord::get_db_block] getInsts] 0]
    [$inst findITerm VDD] disconnect
}
expect_failure open_supply global_place $settings "supplies:"

set macro_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set ::env(LEVEL_SETTINGS) [settings_with bad_macro [list "lappend macro_lefs $macro_lef"]]
edited_stage bad_macro 5_grid {
    set block [ord::get_db_block]
    set macro [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] u_stray_ram]
    set core [$block getCoreArea]
    $macro setLocation [expr {[$core xMax] - 20001}] [$core yMin]
    $macro setPlacementStatus FIRM
}
expect_failure bad_macro global_place $::env(LEVEL_SETTINGS) "macros:"

set ::env(LEVEL_SETTINGS) $settings
edited_stage broken_chain 7_scan_chains {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [dict values $scan_flops]} {
            [$inst findITerm SCD] disconnect
            break
        }
    }
}
expect_failure broken_chain repair $settings "scan:"

puts "$passed passed, $failed failed"
if {!$failed} {
    puts "guards: every one of the $passed bad inputs caught"
}
exit [expr {$failed > 0}]
