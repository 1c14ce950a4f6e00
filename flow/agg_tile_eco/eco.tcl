source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib helpers.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set base $::env(ECO_BASE)
set ::clock_tree_built 1
read_technology
read_db $base/6_final.odb
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $base/final.spef
}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# {name {master x y orient}} of every cell of the spine, lanes, taps and fill aside
set physical [physical_masters]
proc spine_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::physical} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc count_registers {cells} {
    set count 0
    dict for {name place} $cells {
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [lindex $place 0]]} {
            incr count
        }
    }
    return $count
}

proc port_slack {ports path_delay corner} {
    set ends [concat [find_timing_paths -from [get_ports $ports] -path_delay $path_delay -corner $corner] \
        [find_timing_paths -to [get_ports $ports] -path_delay $path_delay -corner $corner]]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_slacks {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s: setup %.1f ps, hold %.1f ps, memory port setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [port_slack m_axi_* max $corner] [port_slack m_axi_* min $corner]]
    }
}

remove_fillers
set before [spine_cells]
set spine_count [dict size $before]
set disturbed_limit [expr {int(floor($disturbed_share * $spine_count))}]
puts "spine: $spine_count cells in the base, at most $disturbed_limit added, removed, resized and moved together"
set registers_before [count_registers $before]

# clock network, kept as built
set clocks_before [clock_network $clock_ports]
write_clock_network $clocks_before $reports/6_final_clocks_base.txt
lassign $clocks_before clock_cells clock_nets
dict for {name place} $clock_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $clock_nets {
    [$block findNet $name] setDoNotTouch 1
}
report_clock_tree $reports/6_final_clock_base.rpt
report_slacks "base, memory port at 55%"

# result pins to the south edge, as near the packer's middle as the corner allows
set packer_x {}
foreach inst [$block getInsts] {
    if {[string match $packer_pattern [$inst getName]]} {
        lappend packer_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
}
if {![llength $packer_x]} {
    puts "error: no packer cells match $packer_pattern"
    exit 1
}
set packer_middle [expr {[tcl::mathop::+ {*}$packer_x] / [llength $packer_x]}]

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match $result_pin_ports [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
    }
}
# the east edge's order from south to north becomes the south edge's from west to east
set ports [lsort -integer -index 1 [lsort -dictionary -index 0 $ports]]

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set span [expr {([llength $ports] - 1) * $result_pin_pitch_um}]
set west_limit [expr {max((1.0 - $result_pin_east_share) * $die_width, $result_pin_min_x_um)}]
set east_limit [expr {$die_width - $result_pin_corner_um}]
set first_x [expr {min($packer_middle - $span / 2, $east_limit - $span)}]
set first_x [expr {max($first_x, $west_limit)}]
if {$first_x + $span > $east_limit} {
    puts "error: [llength $ports] result pins need $span um, more than the south edge's east part holds"
    exit 1
}
puts [format "pins: %d result pins from x %.3f to %.3f um, packer's %d cells around x %.1f um" [llength $ports] \
    $first_x [expr {$first_x + $span}] [llength $packer_x] $packer_middle]

# port buffers, the cells on the result ports' nets
set port_buffers {}
foreach entry $ports {
    set net [[lindex $entry 2] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            puts "error: [lindex $entry 0] is served by [$inst getName], which is no buffer"
            exit 1
        }
        dict set port_buffers [lindex $entry 0] $inst
    }
}
puts "pins: [dict size $port_buffers] port buffers"

global_route -start_incremental
set old_nets [net_connections]
set index 0
foreach entry $ports {
    lassign $entry name
    set x [expr {$first_x + $index * $result_pin_pitch_um}]
    place_pin -pin_name $name -layer [lindex $result_pin_layers [expr {$index % 2}]] -location [list $x 0] \
        -force_to_die_boundary
    incr index
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
dict for {name inst} $port_buffers {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x [expr {[$core yMin] + $row_height}]
}

# Only moved, new and resized cells may move in legalisation, so every other cell is locked around it and
# given its own status back afterwards.
proc legalise_changed {before free} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst isFixed] || ![dict exists $before $name] || $name in $free} {
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }
}

proc reroute_changed {old_nets extra_nets} {
    set changed [lsort -unique [concat [changed_nets $old_nets] $extra_nets]]
    puts "eco: [llength $changed] nets changed"
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set outside [add_outside_obstructions]
    detailed_route -output_drc $::reports/6_final_drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    remove_outside_obstructions $outside
}

proc extract_and_read {file} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $file
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

legalise_changed $before [lmap inst [dict values $port_buffers] { $inst getName }]
set port_nets [lmap entry $ports { [lindex $entry 2] getNet }]
reroute_changed $old_nets $port_nets
foreach entry $ports {
    set bterm [lindex $entry 2]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    puts [format "pin %s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
extract_and_read $results/6_final_moved.spef
report_slacks "pins moved"

# Repairs on the extracted wires, against the memory port's new budget. Setup repair leaves out its last steps,
# which would change the clock tree. The layout tool's hook can hold a gentler repair, which changes a few cells at
# a time and moves none, and pads no hold ends that already meet the margin: the plain repair resized 4,614 cells
# and added 2,479, over the 2% allowed.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_missed [expr {[worst_slack -max] < $eco_setup_margin}]
    set hold_missed [expr {[worst_slack -min] < $eco_hold_margin}]
    if {!$setup_missed && !$hold_missed} {
        break
    }
    global_route -start_incremental
    set old_nets [net_connections]
    set eco_repaired 0
    flow_hook eco/repair
    if {!$eco_repaired && $setup_missed} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_gate_cloning
    }
    if {!$eco_repaired && $hold_missed} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    legalise_changed $before {}
    reroute_changed $old_nets {}
    extract_and_read $results/6_final_round$round.spef
    report_slacks "repair round $round"
}

# fill, with plain fillers alone: decaps placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement
fail_if [check_supplies] "unconnected supply pins"
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
puts "antenna violations: $antennas"

# saved before extraction, which drops the router's patches
save_stage 6_final
write_def $results/final.def
write_verilog -remove_cells [physical_masters] $results/final.v
extract_and_read $results/final.spef
report_clock_tree $reports/6_final_clock.rpt
report_stage 6_final
write_paths $reports/6_final_paths.rpt
report_slacks "final"

# what the revision disturbed, against the base
set after [spine_cells]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        dict incr counts added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
        dict incr counts resized
    } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $place 1 end]} {
        dict incr counts moved
    }
}
dict for {name place} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
    }
}
set channel [open $reports/6_final_disturbed.rpt w]
set errors 0
dict for {kind count} $counts {
    set line [format "cells_%s %d of %d (%.2f%%)" $kind $count $spine_count [expr {100.0 * $count / $spine_count}]]
    puts $line
    puts $channel $line
}
set disturbed [tcl::mathop::+ {*}[dict values $counts]]
set line [format "cells_disturbed %d of %d (%.2f%%), limit %d" $disturbed $spine_count \
    [expr {100.0 * $disturbed / $spine_count}] $disturbed_limit]
puts $line
puts $channel $line
close $channel
if {$disturbed > $disturbed_limit} {
    puts "error: $disturbed spine cells disturbed, over the limit of $disturbed_limit"
    incr errors
}

set clocks_after [clock_network $clock_ports]
write_clock_network $clocks_after $reports/6_final_clocks.txt
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
if {[read_text $reports/6_final_clocks.txt] ne [read_text $reports/6_final_clocks_base.txt]} {
    puts "error: the clock network differs from the base's"
    incr errors
}
set registers_after [count_registers $after]
puts "registers and clock gates: $registers_before in the base, $registers_after now"
if {$registers_after != $registers_before} {
    incr errors
}
fail_if $errors "limits of the revision broken"
