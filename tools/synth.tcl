set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries: the first sets the units, so the register file's Liberty (ns, pF) comes last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$boxes {*}$parameters {*}$::env(SYNTH_RTL)

# registers as written, so that sign-off and the equivalence checker pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
# registers are skipped, since they have no library cell before synthesis
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$_*} [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_delay max -group_path_count 10 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
