source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

load_stage 3_1_place_gp
flow_hook repair
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout, which also builds the scan enable's buffer tree
if {[info exists port_buffer]} {
    buffer_ports -buffer_cell $port_buffer
} else {
    buffer_ports
}
repair_design
detailed_placement
improve_placement

# setup repair; the fast corner stays loaded, so that sizing keeps hold in view
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

fail_if [check_macros] "macro placement errors"
global_connect
fail_if [check_supplies] "unconnected supply pins"
estimate_parasitics -placement
report_stage 3_place
write_paths $reports/3_place_paths.rpt
with_output_to_variable usage {
    report_cell_usage -verbose
}
set channel [open $reports/3_place_cells.rpt w]
puts $channel $usage
close $channel

save_stage 3_place
write_def $results/3_place.def
write_verilog -remove_cells [physical_masters] $results/3_place.v
