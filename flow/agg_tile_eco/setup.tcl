source [file join [file dirname [info script]] .. agg_tile setup.tcl]

# result pins on the south edge
set clock_ports {clk hclk}
set result_pin_ports m_axis_*
set result_pin_layers {M5 M7}
set result_pin_pitch_um 0.144
set result_pin_east_share 0.333
set result_pin_min_x_um 350.0
set result_pin_corner_um 2.0
set packer_pattern u_packer*

# disturbance allowed on the spine: added, removed, resized and moved cells together
set disturbed_share 0.02
set eco_rounds 2
