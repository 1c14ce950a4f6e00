create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the layout flow sets flow_scan_free to leave scan open, so that shift paths are repaired for hold as well
if {![info exists ::flow_scan_free]} {
    # scan enable, test mode and chain inputs are held low in functional operation
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
}

source [file join [file dirname [info script]] agg_lane_common.sdc]
