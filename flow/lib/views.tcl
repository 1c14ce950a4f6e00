source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, the fast view would take the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) [flow_setting MACRO_LEFS]] {
    read_lef $lef
}
set macro_libs [flow_setting MACRO_LIBS]
if {$corner eq "fast"} {
    set macro_libs [flow_setting MACRO_FAST_LIBS $macro_libs]
} elseif {$corner eq "typical"} {
    set macro_libs [flow_setting MACRO_TYPICAL_LIBS $macro_libs]
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $macro_libs] {
    read_liberty $lib
}
read_db $results/$::env(VIEW_STAGE).odb

# functional mode as signed off, without port drivers, which write_timing_model would count into every arc
set ::flow_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/$::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
# the kit has one set of extraction rules, so both corners share the routed parasitics
file copy -force $results/$::env(VIEW_SPEF) $views/${design}_$corner.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [physical_masters] $views/$design.v
    # the constraints that the views were written from, so without port drivers
    write_sdc -map_hpins $views/$design.sdc
}
