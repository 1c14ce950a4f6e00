set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count $::env(THREADS)

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# tool-specific additions, kept apart from the flow
proc flow_hook {name} {
    set hook [file join [flow_setting FLOW_HOOKS] $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc read_technology {} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) [flow_setting MACRO_LEFS]] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) [flow_setting MACRO_LIBS]] {
        read_liberty -corner slow $lib
    }
    # a hardened block has a view of its own at each corner; a memory with one typical view serves both
    foreach lib [concat $::env(FAST_LIBS) [flow_setting MACRO_FAST_LIBS [flow_setting MACRO_LIBS]]] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FILE)
    }
    # scan enable and test mode stay open in the layout, so that shift paths are repaired for hold too. Their setup
    # paths are left to sign-off, which holds them by case analysis in each mode.
    set ::flow_scan_free 1
    foreach margin {port_setup_margin port_hold_margin} {
        if {[info exists ::$margin]} {
            set ::flow_$margin [set ::$margin]
        }
    }
    read_sdc $sdc
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage} {
    read_technology
    read_db $::results/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    puts "saved $::results/$stage.odb"
}

# taps and end caps, which no netlist for timing or equivalence holds
proc physical_masters {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

proc report_stage {stage} {
    set file $::reports/$stage.rpt
    set counts {cells 0 macros 0 taps 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getName] in [physical_masters]} {
            dict incr counts taps
        } else {
            dict incr counts cells
        }
    }
    with_output_to_variable text {
        puts "instances: [dict get $counts cells] cells, [dict get $counts macros] macros, [dict get $counts taps] taps"
        report_design_area
        report_tns -digits 1
        report_wns -digits 1
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}

# the worst setup paths at the slow corner and hold paths at the fast one
proc write_paths {file} {
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 10 -corner slow -fields {fanout slew cap} -digits 1
        report_checks -path_delay min -group_path_count 10 -corner fast -fields {fanout slew cap} -digits 1
    }
    set channel [open $file w]
    puts $channel $paths
    close $channel
}

if {[file exists $::env(DESIGN_DIR)/setup.tcl]} {
    source $::env(DESIGN_DIR)/setup.tcl
}
