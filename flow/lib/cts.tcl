source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

load_stage 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# the platform's clock wire (51 ohm/um) is far above the M5 that the tree routes on (19 ohm/um)
set_wire_rc -clock -layer $max_routing_layer
set cts_options {}
flow_hook cts

# Macro clock pins leave the tree while it is built, and go onto the register tree after it. Built with them, the
# tree gives the macros a branch of their own, clocked well apart from the registers that they talk to.
set macro_clocks [detach_macro_clock_pins]
puts "clock: [llength $macro_clocks] macro clock pins taken off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
attach_macro_clock_pins $macro_clocks $macro_clock_buffer $macro_clock_levels
global_connect
detailed_placement
fail_if [check_supplies] "unconnected supply pins"

# port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $max_routing_layer
estimate_parasitics -placement
report_clock_tree $reports/4_cts_clock.rpt

# setup at the slow corner, hold at both, with margins for routing and for the flat timing of the tile
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
fail_if [check_macros] "macro placement errors"

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
