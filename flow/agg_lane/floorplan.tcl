# macros by master and hierarchy
set set_banks [instances_of $macro_master *set_bank*]
set counter_banks [instances_of $macro_master *count_bank*]
set staging [instances_of $macro_master *staging*]
if {[llength $set_banks] != 4 || [llength $counter_banks] != 2 || [llength $staging] != 1} {
    puts "error: expected 4 set banks, 2 counter banks and 1 staging buffer of $macro_master,\
          found [llength $set_banks], [llength $counter_banks] and [llength $staging]"
    exit 1
}

# outline
set macro_area [expr {7 * [master_area $macro_master]}]
set height [snap_up $min_height_um $outline_grid_um]
set width [snap_up [expr {($trial_cell_area_um2 + $macro_area) / $target_utilisation / $height}] $outline_grid_um]
puts [format "outline %.3f x %.3f um from %.0f um2 of cells and %.0f um2 of macros" $width $height $trial_cell_area_um2 $macro_area]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set macro_master_box [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_box getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master_box getHeight]]
set macro_pitch [snap_up $macro_height $macro_y_grid]

# set banks on the west edge, mirrored so that their pins face east
set y 0.0
foreach inst $set_banks {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
    add_soft_blockage $macro_width $y [expr {$macro_width + $macro_halo_um}] [expr {$y + $macro_height}]
    set y [expr {$y + $macro_pitch}]
}

# staging buffer and counter banks on the east edge, pins facing west
set east_x [snap_down [expr {$width - $macro_width}] $macro_x_grid]
set y 0.0
foreach inst [concat $staging $counter_banks] {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    add_soft_blockage [expr {$east_x - $macro_halo_um}] $y $east_x [expr {$y + $macro_height}]
    set y [expr {$y + $macro_pitch}]
}

# taps, also on the short rows beside the macros
# the rows stop 0.6 um from a macro's side and 0.54 um from its ends, outside the grid's macro halo (PDN-0008)
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.6 -halo_width_y 0.54

# power: M1 and M2 followpins, M5 straps that also carry the supply pins, macros joined from M4
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_um -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# the followpins end on the die edge, where the grid makes supply pins of them too; the lane's supply pins stay on M5
set pin_layer [[[ord::get_db] getTech] findLayer M5]
foreach net {VDD VSS} {
    set port [[ord::get_db_block] findBTerm $net]
    set straps {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach strap $straps {
        odb::dbBox_create $pin $pin_layer {*}$strap
    }
    $pin setPlacementStatus FIRM
}

source $::env(DESIGN_DIR)/pins.tcl
