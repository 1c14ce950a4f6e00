set block [ord::get_db_block]
set tech [ord::get_db_tech]
flow_hook tile_floorplan
proc on_lane_grid {microns} { snap_down $microns $::lane_grid_um }
proc dbu {microns} { ord::microns_to_dbu $microns }

# lanes by their index in the generate loop
set lanes {}
foreach inst [instances_of $lane_master] {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend lanes [list $index $inst]
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set columns [expr {([llength $lanes] + 1) / 2}]

# lane outline from its abstract
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# strips, spine and channels on the lane grid, so that lane pins fall on the tile's tracks
set channel [on_lane_grid $channel_um]
set spine [on_lane_grid $spine_um]
set south_strip [on_lane_grid $south_strip_um]
set north_margin [on_lane_grid $north_margin_um]
set east_strip [on_lane_grid $east_strip_um]
set west_gap [on_lane_grid $west_gap_um]

# outline: the lane rows and the spine set the height, unless the 1.2 to 1 width would leave the west strip short,
# in which case the south strip grows. The west strip widens until the keep-out above it clears the spine.
set rows_height [expr {2 * $lane_height + $spine + $north_margin}]
set fixed_width [expr {$east_strip + $columns * $lane_width + ($columns - 1) * $channel + $west_gap}]
set west_target $min_west_strip_um
while 1 {
    set tile_height [snap_up [expr {max($south_strip + $rows_height, \
        ($fixed_width + $west_target + $lane_grid_um) / $tile_aspect)}] $lane_grid_um]
    set tile_width [on_lane_grid [expr {$tile_aspect * $tile_height}]]
    set west_strip [expr {$tile_width - $fixed_width}]
    set top_row_y0 [expr {$tile_height - $north_margin - $lane_height}]
    set keepout_reach [expr {$keepout_share * $tile_width * $tile_height / $west_strip}]
    if {$tile_height - $keepout_reach >= $top_row_y0 + $min_keepout_clearance_um} {
        break
    }
    set west_target [expr {$west_target + $lane_grid_um}]
}
set south_strip [expr {$tile_height - $rows_height}]
set lane_x0 [expr {$tile_width - $fixed_width + $west_gap}]
set west_strip [expr {$lane_x0 - $west_gap}]
if {$west_strip < $min_west_strip_um} {
    puts "error: the west strip is $west_strip um wide, less than $min_west_strip_um um"
    exit 1
}
initialize_floorplan -die_area [list 0 0 $tile_width $tile_height] -core_area [list 0 0 $tile_width $tile_height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# lanes: top row R0 with pins south, bottom row MX with pins north, the spine between
set spine_y0 [expr {$south_strip + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set index 0
foreach inst $lanes {
    set x [expr {$lane_x0 + ($index % $columns) * ($lane_width + $channel)}]
    if {$index < $columns} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    incr index
}

# keep-out in the north-west corner
set keepout_height [on_lane_grid [expr {$keepout_share * $tile_width * $tile_height / $west_strip}]]
set keepout_y0 [expr {$tile_height - $keepout_height}]
# a keep-out edge on a row boundary would clip the rail below it, so it moves up one grid step
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {abs($keepout_y0 / $row_height - round($keepout_y0 / $row_height)) < 0.1} {
    set keepout_height [expr {$keepout_height - $lane_grid_um}]
    set keepout_y0 [expr {$tile_height - $keepout_height}]
}
if {$keepout_y0 < $spine_y1 + $min_keepout_clearance_um} {
    puts "error: the keep-out reaches down to $keepout_y0 um, within $min_keepout_clearance_um um of the spine"
    exit 1
}
lassign [list [dbu 0] [dbu $keepout_y0] [dbu $west_strip] [dbu $tile_height]] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# rows: none in the keep-out, cut around the lanes
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ky1 || [$box yMax] <= $ky0 || [$box xMin] >= $kx1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set x [expr {[$box xMin] + (($kx1 - [$box xMin] + $step - 1) / $step) * $step}]
    set sites [expr {([$box xMax] - $x) / $step}]
    lassign [list [$row getName] [$row getOrient] [$box yMin]] name orient y
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
}
# rows stop short of the lanes' pin edges, which keeps cell pins and rails out of the strip in front of the 700 pins
# of each lane
cut_rows -halo_width_x $lane_halo_um -halo_width_y $lane_pin_halo_um

# The spine and the channels are routed only on their own layers and on M6 over the lane edges, so the placer may
# fill them only partly. Packed full, they asked for three times the tracks that they have.
# soft, so that the taps and end caps under them pass the placement check
proc partial_blockage {args} {
    set blockage [create_blockage {*}$args]
    $blockage setSoft
}
set lanes_x1 [expr {$lane_x0 + $columns * $lane_width + ($columns - 1) * $channel}]
partial_blockage -region [list $lane_x0 $spine_y0 $lanes_x1 $spine_y1] -max_density $spine_max_density
set bottom_lanes [expr {[llength $lanes] - $columns}]
for {set column 1} {$column < $columns} {incr column} {
    set x1 [expr {$lane_x0 + $column * ($lane_width + $channel)}]
    set x0 [expr {$x1 - $channel}]
    partial_blockage -region [list $x0 $spine_y1 $x1 [expr {$spine_y1 + $lane_height}]] -max_density $spine_max_density
    # the channel between the last bottom lane and the empty slot too: packed full, its cells left 2,595 faults of
    # the detailed route over that lane's east edge
    if {$column <= $bottom_lanes} {
        partial_blockage -region [list $x0 $south_strip $x1 $spine_y0] -max_density $spine_max_density
    }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance_um \
    -halo_width_x $lane_halo_um -halo_width_y $lane_pin_halo_um

puts [format "tile %.3f x %.3f um, lane %.3f x %.3f um, west strip %.3f um, south strip %.3f um, spine %.3f um, \
    channels %.3f um" $tile_width $tile_height $lane_width $lane_height $west_strip $south_strip $spine $channel]
puts [format "keep-out %.3f x %.3f um, %.2f%% of the tile" $west_strip $keepout_height \
    [expr {100.0 * $west_strip * $keepout_height / ($tile_width * $tile_height)}]]
save_stage 2_1_floorplan

source $::env(DESIGN_DIR)/pdn.tcl
save_stage 2_2_pdn
