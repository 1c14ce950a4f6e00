# floorplan
set lane_master agg_lane
set lane_grid_um 0.576
set tile_aspect 1.2
set channel_um 10.0
set spine_um 12.0
set south_strip_um 20.0
set north_margin_um 2.0
set east_strip_um 10.0
set west_gap_um 4.0
set min_west_strip_um 56.0
set min_keepout_clearance_um 20.0
set keepout_share 0.05
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set lane_halo_um 0.5
set lane_pin_halo_um 2.0
set spine_max_density 30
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
# The lanes draw about 57 mW each, 5.5 W/mm2, through M6 and M7. M7 straps are at most 0.64 um wide, and M8 and M9
# straps 2 um, so the grid over the lanes gets more straps rather than wider ones.
set m6_strap_width_um 0.576
set m6_strap_pitch_um 5.4
set m7_strap_width_um 0.544
set m7_strap_pitch_um 5.4
set mesh_width_um 2.0
set mesh_pitch_um 10.8

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.40
set scan_chains 8

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# nets across the spine's cuts are counted up to this far into the lane rows
set cut_reach_um 40.0

# clock tree and repair
set clock_wire_layer M6
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_repeater_distance_um 120
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 20
set setup_margin 20
set hold_margin 12
# Detailed routes through the spine came out up to 22% slower in slew than their global routes (0.39 ns at SS on
# an inverter's 48 um net, against a limit of 0.32 ns), so repair at global route keeps a margin in percent.
set repair_slew_margin 25
# Some routes through the channel between the lane rows detoured far beyond that (205 um of wire on a net whose pins
# lie 72 um apart, 338 ps at a lane pin against the kit's 320 ps), so the final stage mends slew on the extracted
# wires against the kit's limit less 10%.
set routed_max_slew_ps 288
set eco_setup_margin 5
set eco_hold_margin 5
# port paths, against the reference register that sign-off picks (constraints/agg_tile_common.sdc)
set port_setup_margin 50
# the memory port's paths are laid out for the ECO revision's budget, 10% of the period above the base's
set memory_port_setup_margin 111
set port_hold_margin 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# drop estimate
set ir_activity 0.2
set ir_supply_v 0.7
# the lane's own sign-off run, register files included
set lane_power_mw 57.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch_um 43.2
set bump_size_um 16.0
set bump_margin_um 10.0
