source [file join [file dirname [info script]] .. lib common.tcl]

# one mode, read as sign-off reads it: no layout margins, scan held by the mode's own case analysis
set ::clock_tree_built 1
read_technology
read_db $results/6_final.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set channel [open $::env(TIMING_REPORT) w]
foreach corner {slow fast} {
    set line [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    foreach {ports label} {m_axi_* "memory port" m_axis_* "result stream"} {
        foreach {delay kind} {max setup min hold} {
            set worst ""
            foreach end [concat [find_timing_paths -from [get_ports $ports] -path_delay $delay -corner $corner] \
                    [find_timing_paths -to [get_ports $ports] -path_delay $delay -corner $corner]] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format ", %s %s %.1f ps" $label $kind $worst]
        }
    }
    puts $line
    puts $channel $line
}
close $channel
