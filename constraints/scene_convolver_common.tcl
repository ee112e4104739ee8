# Port environment and budgets shared by the scene convolver's modes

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

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_cfg_clk [at_mean_arrival cfg_clk]

# Sample stream
set_input_delay {*}$outside_clk -max 2.9 [get_ports s_axis_*]
set_input_delay {*}$outside_clk -min 0.0 [get_ports s_axis_*]
set_output_delay {*}$outside_clk -max 3.2 [get_ports m_axis_*]
set_output_delay {*}$outside_clk -min 0.0 [get_ports m_axis_*]

# Control interface
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$outside_cfg_clk -max 7.1 $axil_inputs
set_input_delay {*}$outside_cfg_clk -min 0.0 $axil_inputs
set_output_delay {*}$outside_cfg_clk -max 7.1 $axil_outputs
set_output_delay {*}$outside_cfg_clk -min 0.0 $axil_outputs

# Resets, each asserted and released by a flip-flop of its own clock beside the reset pins
set_input_delay {*}$outside_clk -max 1.0 [get_ports rst_n]
set_input_delay {*}$outside_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside_cfg_clk -max 1.0 [get_ports cfg_rst_n]
set_input_delay {*}$outside_cfg_clk -min 0.0 [get_ports cfg_rst_n]
