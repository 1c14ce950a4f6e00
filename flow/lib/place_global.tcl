source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

load_stage 2_floorplan
flow_hook place

# pins follow the logic: a first placement without them, then the pins, then the placement that counts
global_placement -skip_io -density $place_density
source $::env(DESIGN_DIR)/pins.tcl
global_placement -timing_driven -density $place_density

source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

fail_if [check_macros] "macro placement errors"
fail_if [check_supplies] "unconnected supply pins"
estimate_parasitics -placement
fail_if [unconstrained_endpoints] "unconstrained endpoints"
report_stage 3_1_place_gp
save_stage 3_1_place_gp
