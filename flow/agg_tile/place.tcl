source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

load_stage 3_1_place_gp
flow_hook repair
source $::env(DESIGN_DIR)/scan_lanes.tcl

# The partial blockages over the spine and channels have served the global placer. They go before repair, because
# DEF lets a blockage be soft or partial but not both, and sign-off reads the layout from DEF.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout, which also builds the scan enable's buffer tree
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement
improve_placement
save_stage 3_2_place_repaired

# setup at the slow corner, with the fast corner loaded so that repair does not open hold misses
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

fail_if [check_macros] "macro placement errors"
global_connect
fail_if [check_supplies] "unconnected supply pins"
estimate_parasitics -placement
report_stage 3_place
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -corner slow -fields {fanout slew cap} -digits 1
}
set channel [open $reports/3_place_paths.rpt w]
puts $channel $paths
close $channel
report_cell_usage -file $reports/3_place_cells.rpt

save_stage 3_place
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_cell] $results/3_place.v
