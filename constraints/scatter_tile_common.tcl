# Port environment and budgets shared by the scatter tile's modes

# Port groups
set chain_inputs  [get_ports {psum_in_i[*] psum_in_q[*] psum_in_valid pchain_in_data[*] pchain_in_valid}]
set chain_outputs [get_ports {psum_out_i[*] psum_out_q[*] psum_out_valid pchain_out_data[*] pchain_out_valid}]
set feed_inputs   [get_ports {feed_data[*] feed_valid feed_start}]

# Drivers and loads
# Abstract views are written without drivers, because the timing model would otherwise
# count the clock port's driving cell into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain hop from the western neighbour
set_input_delay {*}$outside -max 1.61 $chain_inputs
set_input_delay {*}$outside -min -0.51 $chain_inputs

# Chain hop to the eastern neighbour
# The launching tile keeps 1.0 ns of the period and the setup uncertainty of 0.2 ns.
set_output_delay {*}$outside -max [expr {$chain_period - 1.0 - 0.2}] $chain_outputs
set_output_delay {*}$outside -min -0.10 $chain_outputs

# Sample feed from the top
set_input_delay {*}$outside -max 3.0 $feed_inputs
set_input_delay {*}$outside -min -0.51 $feed_inputs

# Reset
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
