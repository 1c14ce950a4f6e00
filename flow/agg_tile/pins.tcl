set block [ord::get_db_block]

# spine and keep-out as the floorplan left them
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst [instances_of $lane_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
}
set spine_y0 [ord::dbu_to_microns $spine_y0]
set spine_y1 [ord::dbu_to_microns $spine_y1]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_y0 [ord::dbu_to_microns [$keepout yMin]]
set west_strip [ord::dbu_to_microns [$keepout xMax]]

# clock and reset at the spine's west end, ingress beside it
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$spine_middle - 1.0}]] -force_to_die_boundary
set ingress_low [expr {$spine_middle - 50.0}]
set ingress_high [expr {min($spine_middle + 40.0, $keepout_y0 - 2.0)}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$ingress_low-$ingress_high
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:10-[expr {$ingress_low - 5.0}]

# results near the south-east corner, where the packer sits
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-[expr {$result_pin_reach_um - 2.0}]

# control and memory ports on the south edge, west part
set ahb_limit [expr {$west_strip - 4.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] -region bottom:2-$ahb_limit
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:$ahb_limit-[expr {$south_pin_limit_um - 2.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
