source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

# pins as the lane's placement stage puts them, on its floorplan
read_technology
read_db $results/2_floorplan.odb
source $::env(DESIGN_DIR)/pins.tcl
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
