# Scatter tile, functional mode

# Clock
# The period is 7.142 ns at 140 MHz. The 150 MHz grade (mode func_150) reads this file with
# clk_period_ns set to 6.666, and every budget below that follows from the period is computed
# from it.
set period 7.142
if {[info exists ::clk_period_ns]} {
    set period $::clk_period_ns
}
set half_period [expr {$period / 2.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan enable
# The scan enable is held low in normal operation, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

set chain_period $period
source [file join [file dirname [info script]] scatter_tile_common.tcl]

# Scan ports
# The scan hop leaves a lockup latch that opens at the falling edge and ends at the next tile's
# first flip-flop on the following rising edge, so it has half a period. The launching tile gets
# 1.0 ns after the falling edge, and the receiving tile the rest after uncertainty, pin spread
# and unshared OCV of 0.61 ns (specification, Timing budgets).
set_input_delay {*}$outside -max [expr {$half_period + 1.0 + 0.61}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {$half_period - 0.61}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period - $half_period - 1.0 - 0.2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.10 [get_ports {scan_out[*]}]
