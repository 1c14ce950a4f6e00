# scan chains by location, after a first global placement; reads scan_chains from the design's setup
set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        puts "error: no port $name"
        exit 1
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set next NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ([[$iterm getMTerm] getName] in {A CLK})} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return unknown
}

# A synchronizer's first stage is fed from a flop of another clock, through the inverter that restores the polarity
# of the flop's QN or through buffers.
proc first_stage {inst domains} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 16 && $driver ne "NULL"} {incr depth} {
        set source [$driver getInst]
        if {![regexp {^(INV|BUF|HB)} [[$source getMaster] getName]]} {
            break
        }
        set input [$source findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver [net_driver [$input getNet]]
    }
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    expr {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}
}

# constant drivers left without loads once a scan output is taken over
proc sweep_constant {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {$input ne "NULL"} {
            sweep_constant $input
        }
    }
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domains [$inst getName] [clock_root $inst]
    }
}

# chains shared out over the clock domains by flop count
set by_domain {}
foreach inst $flops {
    dict lappend by_domain [dict get $domains [$inst getName]] $inst
}
set chain_count [dict size $by_domain]
set counts {}
dict for {domain members} $by_domain {
    dict set counts $domain 1
}
while {$chain_count < $scan_chains} {
    set best ""
    dict for {domain members} $by_domain {
        set load [expr {double([llength $members]) / [dict get $counts $domain]}]
        if {$best eq "" || $load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr counts $best
    incr chain_count
}

# each domain in vertical strips, up the west half of a strip and down its east half
set chains {}
dict for {domain members} $by_domain {
    set strips [dict get $counts $domain]
    set sorted [lsort -real -index 0 [lmap inst $members { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]]
    set size [expr {int(ceil(double([llength $sorted]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $sorted [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set half [expr {[llength $part] / 2}]
        set up [lsort -integer -increasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
        set chain [lmap entry [concat $up $down] { lindex $entry 2 }]
        # never end on a synchronizer's first stage
        if {[first_stage [lindex $chain end] $domains]} {
            for {set other [expr {[llength $chain] - 2}]} {$other >= 0} {incr other -1} {
                if {![first_stage [lindex $chain $other] $domains]} {
                    set chain [concat [lreplace $chain $other $other] [list [lindex $chain $other]]]
                    break
                }
            }
        }
        lappend chains $chain
    }
}

# stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out, SE on scan_en
set scan_enable [port_net scan_en]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [output_net $inst QN]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        sweep_constant $old
    }
    $port connect $previous
    puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
