create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift: every flop takes its scan input, and test mode holds every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] agg_lane_common.sdc]
