set core_period [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]

# uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the register file has a typical view only, so it gets twice the derate wherever it is timed flat
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port environment
# the tile's timing views are written with flow_no_port_drivers set, because a driver would be counted into every arc
if {![info exists ::flow_no_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The layout tool and sign-off pick different reference registers near the mean arrival, and on one layout sign-off's
# was 47 ps later at the slow corner and 43 ps later at the fast one. Layout stages therefore repair the port paths
# against stricter budgets of their own (port_setup_margin and port_hold_margin in the flow's setup), which sign-off
# never sets.
set ::port_setup_extra 0
set ::port_hold_floor 0
if {[info exists ::flow_port_setup_margin]} {
    set ::port_setup_extra $::flow_port_setup_margin
}
if {[info exists ::flow_port_hold_margin]} {
    set ::port_hold_floor [expr {-$::flow_port_hold_margin}]
}

proc set_port_budget {reference budget ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max [expr {$budget + $::port_setup_extra}] $inputs
        set_input_delay {*}$reference -min $::port_hold_floor $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max [expr {$budget + $::port_setup_extra}] $outputs
        set_output_delay {*}$reference -min $::port_hold_floor $outputs
    }
}

# ingress stream
set_port_budget $core [expr {0.45 * $core_period}] s_axis_*

# result stream
set_port_budget $core [expr {0.40 * $core_period}] m_axis_*

# memory port
# The layout stages repair it against the ECO revision's 55% (memory_port_setup_margin in the flow's setup), so that
# the revision, which may change only a few spine cells, starts from paths that meet its budget. Sign-off and the
# written views hold the base to 45%.
set memory_port_extra 0
if {[info exists ::flow_port_setup_margin] && [info exists ::memory_port_setup_margin]} {
    set memory_port_extra $::memory_port_setup_margin
}
set_port_budget $core [expr {0.45 * $core_period + $memory_port_extra}] m_axi_*

# control port, 800 ps at speed
set_port_budget $fabric [expr {0.40 * $fabric_period}] ahb_*

# resets, released synchronously to their own clocks
# rst_n is registered at the port and gets half a period, while hresetn drives the register block's
# synchronous resets directly and gets the AHB budget
set_port_budget $core [expr {0.50 * $core_period}] rst_n
set_port_budget $fabric [expr {0.40 * $fabric_period}] hresetn

# test controls, held by case analysis in sign-off's modes
set_port_budget $core [expr {0.50 * $core_period}] {scan_en test_mode}

# scan chains: chain 7 holds the hclk flops, the others hold the lanes and the clk flops
set_port_budget $core [expr {0.50 * $core_period}] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget $core [expr {0.50 * $core_period}] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $fabric [expr {0.40 * $fabric_period}] {scan_in[7] scan_out[7]}

# clock domain crossings
# Every crossing enters a two-flop synchronizer. The request and acknowledge bits are single bits of a four-phase
# handshake, and the configuration and snapshot words are held stable by that handshake from before the request
# until after the acknowledge, so a bound of less than one period of the faster clock is enough for all of them.
set core_synchronizers [get_pins {u_control.u_request_sync.stage1*/D u_control.u_config_sync.stage1*/D}]
set fabric_synchronizers [get_pins {u_registers.u_ack_sync.stage1*/D u_registers.u_snapshot_sync.stage1*/D}]
# start and snapshot requests and the configuration word, from hclk into the clk synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers 1000
# hclk launches and clk captures with no phase relation, so these paths have no hold check
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers
# acknowledges and the snapshot word, from clk into the hclk synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $fabric_synchronizers 1000
# clk launches and hclk captures with no phase relation, so these paths have no hold check
set_false_path -hold -from [get_clocks clk] -to $fabric_synchronizers
