source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt
flow_hook detail_route
set outside [add_outside_obstructions]

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# The router can leave a knot at a macro pin that lies against the macro's own rail (raddr_in[6] of the register
# file, 24 nm from a VSS rail). The signal nets in the markers lose their wires and are routed again.
for {set round 1} {$round <= 2} {incr round} {
    set nets [marker_nets $reports/5_route_drc.rpt]
    if {![llength $nets]} {
        break
    }
    puts "route: round $round takes up [llength $nets] nets again: [lrange [lmap net $nets { $net getName }] 0 9]"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1 -or_seed $round
}
remove_outside_obstructions $outside
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "antenna violations: $antennas"

# saved before extraction, which drops the router's patches
save_stage 5_route
write_def $results/5_route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef
# read back at each corner: the extraction annotates one, and the fast corner's hold read 19 ps low without this
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}
report_clock_tree $reports/5_route_clock.rpt
report_stage 5_route
write_paths $reports/5_route_paths.rpt
