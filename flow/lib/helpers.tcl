proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

proc master_area {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc netlist_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# a soft blockage keeps the global placer out and lets repair put buffers in
proc add_soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
    return $blockage
}

# placed, fixed, inside the core, on the design's macro grid (else the site grid), and clear of each other
proc check_macros {} {
    set x_grid [expr {[info exists ::macro_x_grid] ? $::macro_x_grid : 0.054}]
    set y_grid [expr {[info exists ::macro_y_grid] ? $::macro_y_grid : 0.27}]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set errors 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "error: macro $name is [$inst getPlacementStatus]"
            incr errors
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "error: macro $name lies outside the core"
            incr errors
        }
        set x [$box xMin]
        set y [$box yMin]
        foreach {value grid axis} [list $x $x_grid x $y $y_grid y] {
            set steps [expr {double($value) / [ord::microns_to_dbu $grid]}]
            if {abs($steps - round($steps)) > 1e-6} {
                puts "error: macro $name is off the $grid um grid in $axis"
                incr errors
            }
        }
        foreach other $macros {
            set next [$other getBBox]
            if {[compare_names $inst $other] < 0
                    && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                    && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts "error: macros $name and [$other getName] overlap"
                incr errors
            }
        }
    }
    return $errors
}

# every supply pin of every instance on a net
proc check_supplies {} {
    set errors 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                puts "error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr errors
            }
        }
    }
    return $errors
}

proc fail_if {errors what} {
    if {$errors > 0} {
        puts "error: $errors $what"
        exit 1
    }
}

proc report_utilisation {{label utilisation}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set cell_area [netlist_cell_area]
    puts [format "%s %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $label \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

proc unconstrained_endpoints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
        puts $text
        return $count
    }
    return 0
}
