# floorplan
set lane_master agg_lane
set lane_grid_um 0.576
set tile_aspect 1.2
set channel_um 10.0
set spine_um 12.0
set south_strip_um 8.0
set north_margin_um 2.0
set east_strip_um 10.0
set west_gap_um 4.0
set min_west_strip_um 40.0
set keepout_share 0.05
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set lane_halo_um 0.5
# lanes sit on the lane grid, which the site grid does not divide
set macro_x_grid 0.576
set macro_y_grid 0.576
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set result_pin_reach_um 60.0
set south_pin_limit_um 140.0

# power
set strap_pitch_um 10.8
set upper_strap_pitch_um 21.6
set mesh_width_um 1.6
set mesh_pitch_um 21.6

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
set scan_chains 8

# routing
set min_routing_layer M2
set max_routing_layer M7
