source [file join [file dirname [info script]] common.tcl]

# clock arrival at the registers behind the ports, against the mean over all registers, at each corner
set ::clock_tree_built 1
load_stage $::env(CLOCK_STAGE)
read_spef $results/$::env(CLOCK_SPEF)

# midway between the early and the late arrival of the rising edge, as sign-off takes it
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# registers at the ports, found through the port buffers and hold buffers; test ports reach every register
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found [plain_name $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_after [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [plain_name $inst]
        }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [register_before [$input getNet]]
                }
            }
        }
    }
    return ""
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set port_registers {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in $clock_ports || [$port getNet] eq "NULL"
            || [regexp {^(scan_|test_mode)} $name]} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set found [registers_after [$port getNet]]
    } else {
        set found [register_before [$port getNet]]
    }
    foreach register $found {
        dict set port_registers $register 1
    }
}

set lines {}
foreach corner {slow fast} {
    set all {}
    set ports {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set time [clock_arrival $pin $corner]
        if {$time eq ""} {
            continue
        }
        lappend all $time
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ports $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low [tcl::mathfunc::min {*}$ports]
    set high [tcl::mathfunc::max {*}$ports]
    lappend lines [format "%-5s %5d registers, mean %6.1f ps; %4d at ports, %6.1f to %6.1f ps, skew %5.1f ps, \
        farthest from the mean %5.1f ps" $corner [llength $all] $mean [llength $ports] $low $high \
        [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}
set channel [open $reports/port_clocks.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
