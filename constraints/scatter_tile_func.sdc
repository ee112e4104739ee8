# Scatter tile, functional mode

# Clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan enable
# The scan enable is held low in normal operation, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scatter_tile_common.tcl]

# Scan ports
# The scan hop leaves a lockup latch that opens at the falling edge and ends at the next tile's
# first flip-flop on the following rising edge, so it has half a period. The launching tile gets
# 1.0 ns after the falling edge, and the receiving tile the rest after uncertainty, pin spread
# and unshared OCV (specification, Timing budgets).
set_input_delay {*}$outside -max 5.181 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 2.961 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.371 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.10 [get_ports {scan_out[*]}]
