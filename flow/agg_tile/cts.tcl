source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

load_stage 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
flow_hook cts
set block [ord::get_db_block]

proc place_clock_buffer {name x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# spine from the lane rows
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
set columns {}
foreach inst [instances_of $lane_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
        lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set columns [lsort -real $columns]
set spine_middle [expr {[ord::dbu_to_microns [expr {($spine_y0 + $spine_y1) / 2}]] - 0.5}]

# trunk: a repeated wire from the clock pin to the spine's middle, then halved level by level down to one tap at the
# middle of each lane column, so that every tap sees the same number of buffers and about the same wire
proc branch {net xs name} {
    if {[llength $xs] == 1} {
        set tap [place_clock_buffer clk_tap_$name [lindex $xs 0] $::spine_middle]
        [$tap findITerm A] connect $net
        set tap_net [clock_net clk_tap_net_$name]
        [$tap findITerm Y] connect $tap_net
        lappend ::clock_cells $tap
        return [list $tap_net]
    }
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set buffer [place_clock_buffer clk_trunk_$name $x $::spine_middle]
    [$buffer findITerm A] connect $net
    set out [clock_net clk_trunk_net_$name]
    [$buffer findITerm Y] connect $out
    lappend ::clock_cells $buffer
    set half [expr {[llength $xs] / 2}]
    concat [branch $out [lrange $xs 0 [expr {$half - 1}]] ${name}0] [branch $out [lrange $xs $half end] ${name}1]
}

set clock_cells {}
set source_net [[$block findBTerm clk] getNet]
set net $source_net
set trunk_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set repeaters [expr {int(ceil($trunk_x / $clock_repeater_distance_um))}]
for {set index 0} {$index < $repeaters} {incr index} {
    set repeater [place_clock_buffer clk_root_$index [expr {2.0 + $index * $trunk_x / $repeaters}] $spine_middle]
    [$repeater findITerm A] connect $net
    set net [clock_net clk_root_net_$index]
    [$repeater findITerm Y] connect $net
    lappend clock_cells $repeater
}
set tap_nets [branch $net $columns c]
set tap_x $columns
set root [lindex $clock_cells 0]

# sinks: lanes and column registers on their column's tap, the rest on the nearest one
proc nearest_tap {x} {
    set best 0
    for {set index 1} {$index < [llength $::tap_x]} {incr index} {
        if {abs([lindex $::tap_x $index] - $x) < abs([lindex $::tap_x $best] - $x)} {
            set best $index
        }
    }
    return $best
}

set moved {}
foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
        set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
    if {[regexp {^g_column\\?\[(\d+)\\?\]} $name -> column]} {
        set index $column
    } else {
        set index [nearest_tap [ord::dbu_to_microns $x]]
    }
    lappend moved [list $iterm $index]
}
foreach entry $moved {
    lassign $entry iterm index
    $iterm disconnect
    $iterm connect [lindex $tap_nets $index]
}
for {set index 0} {$index < [llength $tap_nets]} {incr index} {
    set net [lindex $tap_nets $index]
    set lanes [llength [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}
    }]]
    puts [format "clock: tap %d at x %.1f um, %d sinks, %d of them lanes" $index [lindex $tap_x $index] \
        [expr {[llength [$net getITerms]] - 1}] $lanes]
}
detailed_placement
foreach inst $clock_cells {
    set_dont_touch [$inst getName]
}

# trees below the taps, each balanced with the lanes' own insertion delay, and the register block's tree on hclk
set hclk_net [[$block findBTerm hclk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] [list [$hclk_net getName]]] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
global_connect
detailed_placement
fail_if [check_supplies] "unconnected supply pins"

# port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_tree $reports/4_cts_clock.rpt

# setup at the slow corner, hold at both, with margins for routing and for the flat timing with the lanes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
fail_if [check_macros] "macro placement errors"

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
