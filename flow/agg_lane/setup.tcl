# floorplan
# the outline is derived from the tile in the floorplan document; the utilisation is reported against its target
set lane_width_um 76.608
set lane_height_um 152.064
set target_utilisation 0.53
set utilisation_range {0.50 0.56}
set outline_grid_um 0.576
set macro_master fakeregfile_128x64
set macro_halo_um 4.0
set pin_edge_blockage_um 0.2
# macro grid: sites (0.054) and M5 tracks (0.048) in x, rows (0.27) and M4 tracks (0.048) in y
set macro_x_grid 0.432
set macro_y_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set pin_layers {M3 M5}
set strap_pitch_um 5.76
# two straps of 0.12 um, 0.072 um apart
set strap_pair_um 0.312

# placement
set port_buffer BUFx3_ASAP7_75t_L
set place_density 0.65
set scan_chains 8

# routing layers, used from the clock tree on
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 20
# the register files' clock pins take 25 fF each; fed one level above the register leaves, they are clocked a little
# ahead of their registers, which eases the 50 ps hold of their inputs (1,200 hold buffers against 1,800)
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_levels 2

# repair at the tree and at global route, in ps; the tile's flat timing reads the lane's hold 4 to 6 ps worse
set setup_margin 20
set hold_margin 12

# eco on the routed layout, run where either slack is under its margin
set eco_setup_margin 5
set eco_hold_margin 8

# fill; the taps are R cells, so the R fillers are needed too
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R}

# drop estimate, with the register files' power of the sign-off configuration
set ir_activity 0.2
set ir_supply_v 0.7
set macro_power_mw 2.0
