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

# cell area once scripts/scan_swap.tcl has put each DFFHQNxN in place by its SDFHxN twin
proc scan_swapped_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
            set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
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

# nets of the ports that clocks are defined on
proc clock_source_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend nets [$port getNet]
            }
        }
    }
    return [lsort -unique $nets]
}

# the macro pins on a clock source net are taken off it; returns {instance pin net} for each
proc detach_macro_clock_pins {} {
    set detached {}
    foreach net [clock_source_nets] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
    return $detached
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]}
}

# nets of a built tree below a net, through buffers and inverters, that drive register clock pins in phase with it
proc register_clock_leaves {net} {
    set leaves {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set drives_registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_register_clock $iterm]} {
                set drives_registers 1
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $next]
                    }
                }
            }
        }
        if {$drives_registers && !$inverted} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Each macro's detached pins get a buffer of their own beside them, fed from the net that feeds the nearest register
# leaf buffer (levels 1) or a net further up, so that the macro is clocked with that leaf's registers or earlier.
# Hung on the leaf net itself, the pins' 25 fF apiece slowed the leaf by 100 ps.
proc attach_macro_clock_pins {detached buffer_cell {levels 1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set macros {}
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        dict lappend macros $inst_name [list $pin_name $net_name]
    }
    set index 0
    dict for {inst_name pins} $macros {
        set inst [$block findInst $inst_name]
        lassign [lindex $pins 0] pin_name net_name
        lassign [lrange [[$inst findITerm $pin_name] getAvgXY] 1 2] x y
        set best NULL
        foreach leaf [register_clock_leaves [$block findNet $net_name]] {
            set driver [driver_of $leaf]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [lrange [$driver getAvgXY] 1 2] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            puts "error: no register leaf of the $net_name tree for $inst_name"
            exit 1
        }
        # up the tree from the leaf buffer by the given number of levels
        set feed [[[$best getInst] findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver [driver_of $feed]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set feed [[[$driver getInst] findITerm A] getNet]
        }

        set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            [$inst findITerm [lindex $pin 0]] connect $net
        }
        puts [format "clock: %s on %s, fed from %s beside %s, %.1f um away" $inst_name [$buffer getName] \
            [$feed getName] [[$best getInst] getName] [ord::dbu_to_microns $best_distance]]
        incr index
    }
}

# latency and skew of the tree, as the timer sees it at each corner
proc report_clock_tree {file} {
    with_output_to_variable text {
        report_clock_skew -setup -digits 1
        report_clock_skew -hold -digits 1
        report_clock_min_period
    }
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}

# {net {pin ...}} of every signal net, to find the nets that an ECO touched
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# nets whose pins, or the cells on them, changed or moved since net_connections
proc changed_nets {old} {
    set changed {}
    set now [net_connections]
    set block [ord::get_db_block]
    dict for {name pins} $now {
        if {![dict exists $old $name] || [dict get $old $name] ne $pins} {
            lappend changed [$block findNet $name]
        }
    }
    return $changed
}

# signal nets named in a router's violation report
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# The shapes that a hardened block draws past its outline (the row rail along its edge and the supply via stacks on
# it), listed beside its abstract by flow/lib/clip_abstract.py, as routing obstructions around each of its instances,
# for the detailed router to keep its spacing to. The abstract is clipped to the outline, and the list is read at
# detailed routing only, where no other step sees it. A block built in this flow must have its list. Returns the
# obstructions.
proc add_outside_obstructions {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set build [file dirname [file normalize $::env(RESULTS)]]
    set made {}
    foreach lef [flow_setting MACRO_LEFS] {
        set list [file rootname $lef]_outside.txt
        if {![file exists $list]} {
            fail_if [string match "$build/*" [file normalize $lef]] "no list of shapes past the outline beside $lef"
            continue
        }
        set master [file rootname [file tail $lef]]
        set shapes {}
        set channel [open $list]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            if {[llength $line] != 5 || [set layer [$tech findLayer [lindex $line 0]]] eq "NULL"} {
                close $channel
                error "unreadable line in $list: $line"
            }
            lappend shapes [list $layer {*}[lmap value [lrange $line 1 4] { ord::microns_to_dbu $value }]]
        }
        close $channel
        set instances [instances_of $master]
        foreach inst $instances {
            set transform [$inst getTransform]
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                set rect [odb::Rect]
                $rect init $x0 $y0 $x1 $y1
                $transform apply $rect
                lappend made [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        puts "routing: [llength $shapes] shapes past the outline of $master, around [llength $instances] instances"
    }
    return $made
}

proc remove_outside_obstructions {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
