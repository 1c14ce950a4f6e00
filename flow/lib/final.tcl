source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set ::clock_tree_built 1
load_stage 5_route
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}
flow_hook final

# ECO on the routed layout: the last setup and hold misses, on the extracted wires of 5_route
set before [list [worst_slack -max] [worst_slack -min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" {*}$before]
if {[lindex $before 0] < $eco_setup_margin || [lindex $before 1] < $eco_hold_margin} {
    set old_nets [net_connections]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    set changed [changed_nets $old_nets]
    puts "eco: [llength $changed] nets changed"
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set outside [add_outside_obstructions]
    detailed_route -output_drc $reports/6_final_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    remove_outside_obstructions $outside
}

# fill, with plain fillers alone: decaps placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement
fail_if [check_supplies] "unconnected supply pins"
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
puts "antenna violations: $antennas"

# saved before extraction, which drops the router's patches
save_stage 6_final
write_def $results/final.def
write_verilog -remove_cells [physical_masters] $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
# read back at each corner: the extraction annotates one, and the fast corner's hold read 19 ps low without this
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}
report_clock_tree $reports/6_final_clock.rpt
report_stage 6_final
write_paths $reports/6_final_paths.rpt
