# floorplan
# cell area of the trial synthesis (runs/2026-12-23-lane-trial-synthesis.rst), from which the outline is frozen
set trial_cell_area_um2 3012.1
set target_utilisation 0.53
set min_height_um 139.0
set outline_grid_um 0.576
set macro_master fakeregfile_128x64
set macro_halo_um 4.0
# macro grid: sites (0.054) and M5 tracks (0.048) in x, rows (0.27) and M4 tracks (0.048) in y
set macro_x_grid 0.432
set macro_y_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set pin_layers {M3 M5}
set strap_pitch_um 5.76

# placement
set port_buffer BUFx3_ASAP7_75t_L
set place_density 0.65
set scan_chains 8
