source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

# Static drop at the typical corner, with every net toggling at a set activity in place of a workload. The grid is
# fed at bumps over its M9 straps, as the chip's package will feed it, and each lane draws what its own run measured.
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
# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
read_spef $results/$::env(IR_SPEF)

set_power_activity -global -activity $ir_activity
with_output_to_variable power {
    report_power -digits 3
}
puts $power
foreach inst [instances_of $lane_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}]
}

# Bumps on a square grid of bump_pitch_um for each net, VDD's counted from the south-west corner and VSS's from the
# north-east one, each centred on an M9 strap of its net and fed at three points along the strap under the pad. None
# stands over the keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
proc in_keepout {x y} {
    set reach [expr {[ord::microns_to_dbu $::bump_size_um] / 2}]
    expr {[ord::microns_to_dbu $x] < [$::keepout xMax] + $reach && [ord::microns_to_dbu $y] > [$::keepout yMin] - $reach}
}

set toml {}
set lines {}
foreach {net volts mirrored} [list VDD $ir_supply_v 0 VSS 0.0 1] {
    # each strap's extent, since the straps stop short of the die edge and every feed point must lie on one
    set extent {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {$mirrored} {
                    set x [expr {$die_x - $x}]
                }
                set y0 [ord::dbu_to_microns [$box yMin]]
                set y1 [ord::dbu_to_microns [$box yMax]]
                if {[dict exists $extent $x]} {
                    lassign [dict get $extent $x] low high
                    set y0 [expr {min($y0, $low)}]
                    set y1 [expr {max($y1, $high)}]
                }
                dict set extent $x [list $y0 $y1]
            }
        }
    }
    set straps [lsort -real [dict keys $extent]]
    set reach [expr {$bump_size_um * 0.375}]
    set sources {}
    set points {}
    for {set row $bump_margin_um} {$row < $die_y - $bump_margin_um} {set row [expr {$row + $bump_pitch_um}]} {
        set next_x $bump_margin_um
        foreach column $straps {
            set x $column
            set y $row
            if {$mirrored} {
                set x [expr {$die_x - $column}]
                set y [expr {$die_y - $row}]
            }
            lassign [dict get $extent $column] strap_y0 strap_y1
            set y [expr {min(max($y, $strap_y0 + $reach), $strap_y1 - $reach)}]
            if {$column < $next_x || [in_keepout $x $y]} {
                continue
            }
            lappend sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size_um $volts]
            foreach step {-1 0 1} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $reach}]]
            }
            set next_x [expr {$column + $bump_pitch_um - 1.0}]
        }
    }
    set file $reports/ir_$net.vsrc
    set channel [open $file w]
    puts $channel [join $sources \n]
    close $channel
    lappend toml "sources.$net = \[[join $points {, }]\]"

    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $file -voltage_file $reports/ir_$net.csv
    }
    puts $text
    if {[regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        lappend lines [format "%s: %d bumps, worst drop %.2f mV, %.2f%% of %.2f V" $net [llength $sources] \
            [expr {$drop * 1e3}] [expr {100.0 * $drop / $ir_supply_v}] $ir_supply_v]
    } else {
        lappend lines "$net: no drop reported"
    }
}
set channel [open $reports/ir_sources.toml w]
puts $channel [join $toml \n]
close $channel
set channel [open $reports/ir_drop.rpt w]
puts $channel $power
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
