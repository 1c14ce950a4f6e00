source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/helpers.tcl

# Routed nets that cross each channel's vertical cut within the spine and the 40 um of lane edge on either side of
# it, by layer, against the free tracks there: the measured side of the spine's sizing.
read_technology
read_db $results/$::env(CUT_STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
set edges {}
foreach inst [instances_of $lane_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
        lappend edges [$box xMin] [$box xMax]
    }
}
set edges [lsort -integer $edges]
set reach [ord::microns_to_dbu $cut_reach_um]
set band_y0 [expr {$spine_y0 - $reach}]
set band_y1 [expr {$spine_y1 + $reach}]

set cuts {}
foreach {x1 x0} [lrange $edges 1 end-1] {
    lappend cuts [expr {($x0 + $x1) / 2}]
}

set lines {}
foreach cut $cuts {
    set nets {}
    set by_layer {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            if {[$shape xMin] < $cut && [$shape xMax] > $cut && [$shape yMax] > $band_y0 && [$shape yMin] < $band_y1} {
                dict set nets [$net getName] 1
                dict incr by_layer [[$shape getTechLayer] getName]
            }
        }
    }
    set layers [lsort [dict keys $by_layer]]
    lappend lines [format "cut at x %.1f um: %d nets; %s" [ord::dbu_to_microns $cut] [dict size $nets] \
        [join [lmap layer $layers { format "%s %d" $layer [dict get $by_layer $layer] }] ", "]]
}
set channel [open $reports/spine_cut.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
