# one corner a session: with several loaded, propagated clock latencies mix the corners
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set tile_spef $::env(FLAT_TILE_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)

# cells and the register file, without the lane's own timing views, so that the lane links as its netlist
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design agg_tile

set lanes [get_cells -filter "ref_name == agg_lane" *]
if {![llength $lanes]} {
    error "no agg_lane instance in $::env(FLAT_TILE_NETLIST)"
}

# the tile's nets first: a top-level read replaces a whole net, and a lane's read then adds its side of each
# net that crosses the lane's edge
proc read_parasitics {} {
    read_spef $::tile_spef
    foreach lane $::lanes {
        read_spef -path [get_full_name $lane] $::lane_spef
    }
}
read_parasitics

set ::clock_tree_built 1
read_sdc constraints/agg_tile_$mode.sdc
set_propagated_clock [all_clocks]
# the SDC's set_load lands after the first read, and OpenSTA times such a load wrongly until the parasitics are read again
read_parasitics

# a report as text; an error in it stops the run rather than leaving the text empty
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc last_number {text} {
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> number]} {
        error "no figure in: $text"
    }
    return $number
}

proc slack_figures {side} {
    list [last_number [captured [list report_worst_slack -$side -digits 1]]] \
        [last_number [captured [list report_tns -$side -digits 1]]]
}

# worst slack of the paths through these lane pins, or "none"
proc crossing_slack {side pins} {
    set text [captured [list report_checks -path_delay $side -through $pins -format slack_only -digits 1]]
    if {[regexp {No paths found} $text] || ![regexp {\S} $text]} {
        return none
    }
    return [last_number $text]
}

set lane_outputs {}
set lane_inputs {}
foreach lane $lanes {
    lappend lane_outputs {*}[get_pins -quiet -filter "direction == output" [get_full_name $lane]/*]
    lappend lane_inputs {*}[get_pins -quiet -filter "direction == input" [get_full_name $lane]/*]
}

set channel [open $report w]
puts $channel "flat timing of agg_tile, mode $mode, corner $corner, [llength $lanes] lanes"
puts $channel "tile netlist: $::env(FLAT_TILE_NETLIST)"
puts $channel "tile parasitics: $tile_spef ($::env(FLAT_TILE_SOURCE))"
puts $channel "lane netlist: $::env(FLAT_LANE_NETLIST)"
puts $channel "lane parasitics: $lane_spef, read under each lane instance"
if {![string match extracted* $::env(FLAT_TILE_SOURCE)]} {
    puts $channel "NOTE: the tile is not routed, so its wires are estimates. This is not flat timing of the layout."
}
puts $channel ""

lassign [slack_figures max] setup_ws setup_tns
lassign [slack_figures min] hold_ws hold_tns
set out_setup [crossing_slack max $lane_outputs]
set out_hold [crossing_slack min $lane_outputs]
set in_setup [crossing_slack max $lane_inputs]
set in_hold [crossing_slack min $lane_inputs]

puts $channel [format "%-6s %-5s %-14s %12s %12s" mode corner check "slack (ps)" "TNS (ps)"]
puts $channel [format "%-6s %-5s %-14s %12s %12s" $mode $corner setup $setup_ws $setup_tns]
puts $channel [format "%-6s %-5s %-14s %12s %12s" $mode $corner hold $hold_ws $hold_tns]
puts $channel [format "%-6s %-5s %-14s %12s" $mode $corner "setup out of" $out_setup]
puts $channel [format "%-6s %-5s %-14s %12s" $mode $corner "hold out of" $out_hold]
puts $channel [format "%-6s %-5s %-14s %12s" $mode $corner "setup into" $in_setup]
puts $channel [format "%-6s %-5s %-14s %12s" $mode $corner "hold into" $in_hold]
puts $channel ""

# worst paths across the lane boundary, each way
foreach side {max min} {
    foreach {label pins} [list "out of the lanes" $lane_outputs "into the lanes" $lane_inputs] {
        puts $channel "[expr {$side eq "max" ? "setup" : "hold"}] paths $label"
        puts $channel [captured {
            report_checks -path_delay $side -through $pins -group_path_count 3 -endpoint_path_count 1 \
                -fields {fanout slew cap} -digits 1
        }]
    }
}

puts $channel "parasitics as annotated"
puts $channel [captured {report_parasitic_annotation}]

puts $channel "worst setup and hold paths of the whole tile"
puts $channel [captured {
    report_checks -path_delay max -group_path_count 1 -digits 1
    report_checks -path_delay min -group_path_count 1 -digits 1
}]
close $channel

puts "SUMMARY $mode $corner setup $setup_ws $setup_tns hold $hold_ws $hold_tns crossing $out_setup $out_hold $in_setup $in_hold"
