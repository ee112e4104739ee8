# Scene convolver, functional mode

# Clocks
# cfg_clk is clk divided by two outside the block, so both start at zero and are timed together.
# The period of clk is 7.142 ns at 140 MHz. The 150 MHz grade (mode func_150) reads this file with
# clk_period_ns set to 6.666.
set period 7.142
if {[info exists ::clk_period_ns]} {
    set period $::clk_period_ns
}
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period [expr {2.0 * $period}] -waveform [list 0 $period] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable
# The scan enable is held low in normal operation, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scene_convolver_common.tcl]

# Scan ports
# They are idle in this mode and keep budgets so that no path is left open. Each scan output
# leaves a lockup latch that opens at the falling edge, so its budget is the part of the period
# left after that edge.
set_input_delay {*}$outside_clk -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside_clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside_clk -min 0.0 [get_ports {scan_out[*]}]
