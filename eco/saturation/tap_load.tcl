# Slack of the output register with a long branch on the ungated saturation terms
#
# A flag set at E20 straight from the held pair sum would tap the comparators' inner nets, since
# synthesis folded word_valid[18] into their last gates. Each tap adds about 100 fF (a 500 um
# branch to spare group 8 and a spare's input). The nets are release 1.0's, which make rebuilds
# byte for byte (eco.mk lists them): the inputs of the comparators' last gates that carry no valid
# term. A load once set can't be taken back exactly, so each tap is timed in a session of its own.
source $::env(LEVEL_SETTINGS)
set handoff $::env(TAP_HANDOFF)
set name $::env(TAP_NET)
set added_load 0.100

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $handoff/scene_convolver.v
link_design scene_convolver
read_sdc $handoff/scene_convolver_func.sdc
read_spef $handoff/scene_convolver_slow.spef

set net [get_nets $name]
if {$net eq ""} {
    error "tap load: no net $name in the released netlist"
}
set driver [get_pins -of_objects $net -filter "direction==output"]
set before [get_property $driver slack_max]
set_load $added_load $net
set after [get_property $driver slack_max]
puts [format "tap load: %s from %s (%s), slack %.3f ns, with %.0f fF more %.3f ns%s" $name \
    [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $before \
    [expr {$added_load * 1000}] $after [expr {$after < 0 ? ", fails" : ""}]]
