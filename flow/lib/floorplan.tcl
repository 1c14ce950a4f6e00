source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers.tcl]

read_technology
read_verilog $results/1_synth.v
link_design $design
read_constraints
flow_hook floorplan

source $::env(DESIGN_DIR)/floorplan.tcl

# scan flops in place of the plain ones, before placement
report_utilisation "utilisation before the scan swap"
source $::env(FLOW_ROOT)/scripts/scan_swap.tcl
global_connect

fail_if [check_macros] "macro placement errors"
fail_if [check_supplies] "unconnected supply pins"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_utilisation
report_stage 2_floorplan
save_stage 2_floorplan
