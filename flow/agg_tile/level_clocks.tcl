source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

# Clock arrival at the lanes' registers against the spine's, at each corner: the arrival at each lane's clk pin in
# the routed tile plus the mean arrival at the lane's registers behind its own clk pin, from the lane's own run.
set ::clock_tree_built 1
load_stage $::env(CLOCK_STAGE)
foreach corner {slow fast} {
    read_spef -corner $corner $results/$::env(CLOCK_SPEF)
}

set lane_mean {}
set channel [open $::env(LANE_CLOCKS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(slow|fast)\s+\d+ registers, mean\s+([-0-9.]+) ps} $line -> corner mean]} {
        dict set lane_mean $corner $mean
    }
}
close $channel

proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set lines {}
foreach corner {slow fast} {
    set spine {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend spine $time
            }
        }
    }
    set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
    lappend lines [format "%-5s spine             %5d registers, mean %6.1f ps, %6.1f to %6.1f ps" $corner [llength $spine] \
        $spine_mean [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine]]
    foreach inst [instances_of $lane_master] {
        set name [string map {\\ {}} [$inst getName]]
        set pin_time [clock_arrival [get_pins "[string map {[ \\[ ] \\]} $name]/clk"] $corner]
        set registers [expr {$pin_time + [dict get $lane_mean $corner]}]
        lappend lines [format "%-5s %-17s clk pin %6.1f ps, registers %6.1f ps, %+6.1f ps from the spine" $corner $name \
            $pin_time $registers [expr {$registers - $spine_mean}]]
    }
}
set channel [open $reports/level_clocks.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
