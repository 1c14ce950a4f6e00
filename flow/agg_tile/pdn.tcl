# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strips and spine: rails up to the M8 and M9 mesh
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_um -offset 2.4
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width_um -spacing 0.096 -pitch $m6_strap_pitch_um -offset 2.4
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width_um -spacing 0.16 -pitch $m7_strap_pitch_um -offset 4.8
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing $mesh_width_um -pitch $mesh_pitch_um -offset 4.8
add_pdn_stripe -grid core -layer M9 -width $mesh_width_um -spacing $mesh_width_um -pitch $mesh_pitch_um -offset 4.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M5 supply pins join the M6 straps that run over them
define_pdn_grid -name lanes -macro -cells $lane_master -halo $lane_halo_um
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen

# keep-out: the grid has no cut-out of its own, so its metal is clipped back to the keep-out's edge
set keepout [[lindex [$block getBlockages] 0] getBBox]
set kx1 [$keepout xMax]
set ky0 [$keepout yMin]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= $kx1 || [$box yMax] <= $ky0} continue
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$x1 > $kx1} {
                    odb::dbSBox_create $swire $layer $kx1 $y0 $x1 $y1 $shape
                }
                if {$y0 < $ky0} {
                    odb::dbSBox_create $swire $layer $x0 $y0 [expr {min($x1, $kx1)}] $ky0 $shape
                }
            }
            odb::dbSBox_destroy $box
        }
    }
}

# supply pins on the M9 straps alone, in place of the edge pins that the grid leaves
set top_layer [$tech findLayer M9]
foreach {net type} {VDD POWER VSS GROUND} {
    set supply [$block findNet $net]
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $supply $net]
    } else {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    $port setSigType $type
    $port setIoType INOUT
    $port setSpecial
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# lane joints: every M6 strap across a lane must reach each of the lane's M5 straps of its net, since the grid
# generator leaves out a via that would cross a joint between two of the lane's pin shapes
set missing_vias 0
foreach inst [instances_of $lane_master] {
    set lane_box [$inst getBBox]
    foreach net {VDD VSS} {
        set straps {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] eq "M5"} {
                        dict set straps [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
                    }
                }
            }
        }
        set rows {}
        set vias {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] < [$lane_box yMin] || [$box yMax] > [$lane_box yMax]} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getBottomLayer] getName] eq "M5" && [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]} {
                        lappend vias [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$lane_box xMin] && [$box xMax] >= [$lane_box xMax]} {
                    lappend rows [list [$box yMin] [$box yMax]]
                }
            }
        }
        set joined 0
        foreach row $rows {
            lassign $row low high
            set count 0
            foreach y $vias {
                if {$y >= $low && $y <= $high} {
                    incr count
                }
            }
            set joined [expr {$joined + min($count, [dict size $straps])}]
        }
        set expected [expr {[llength $rows] * [dict size $straps]}]
        puts [format "%s %s: %d of %d strap crossings joined" [$inst getName] $net $joined $expected]
        incr missing_vias [expr {$expected - $joined}]
    }
}
fail_if $missing_vias "crossings of M6 straps and lane supply straps without a via"
