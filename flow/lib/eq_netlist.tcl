source [file join [file dirname [info script]] common.tcl]

# the functional netlist: scan outputs taken off, taps left out
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) [flow_setting MACRO_LEFS]] {
    read_lef $lef
}
read_db $results/$::env(EQ_STAGE).odb

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells [physical_masters] $::env(EQ_NETLIST)
