set period [get_property [get_clocks clk] period]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the register file has a typical view only, so it gets twice the derate
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port environment, as at the tile's ports
# the lane's timing views are written with flow_no_port_drivers set, because a driver would be counted into every arc
if {![info exists ::flow_no_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every lane port is registered inside the lane, so half a period is left on each side for the spine's register and wire
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
