source [file join [file dirname [info script]] common.tcl]

# Static drop at the typical corner, where sign-off takes power, with every net toggling at a set activity in place
# of a workload. The grid is fed at the M5 straps that carry the supply pins.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) [flow_setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) [flow_setting MACRO_LIBS]] {
    read_liberty $lib
}
read_db $results/$::env(IR_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/$::env(IR_SPEF)

set_power_activity -global -activity $ir_activity
with_output_to_variable power {
    report_power -digits 3
}
puts $power

# the register files' own power, which sign-off adds to their Liberty's
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [get_full_name [get_cells [string map {\\ {}} [$inst getName]]]]
        with_output_to_variable text {
            report_power -instances [get_cells $name] -digits 6
        }
        set liberty 0.0
        regexp {([0-9.eE+-]+)\s+\S+\s*$} [string trim $text] -> liberty
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $macro_power_mw * 1e-3}]
    }
}

set lines {}
foreach {net volts} [list VDD $ir_supply_v VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
    }
    puts $text
    if {[regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        lappend lines [format "%s: worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $ir_supply_v}] $ir_supply_v]
    } else {
        lappend lines "$net: no drop reported"
    }
}
set channel [open $reports/ir_drop.rpt w]
puts $channel $power
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
