# laypnr's routed repair mends slew on the extracted wires, routes and extracts again, and undoes a round that
# does harm. Only a design that sets a routed slew limit asks for it.
if {[info exists ::routed_max_slew_ps]} {
    set_max_transition $::routed_max_slew_ps [current_design]
    repair_routed_timing -rounds 1 -skip_hold -setup_margin $::eco_setup_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
    report_check_types -max_slew -max_capacitance -violators
}
