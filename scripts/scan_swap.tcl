# plain flops become their scan twins: DFFHQNxN to SDFHxN of the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

puts "scan: $swapped flops swapped"
if {[llength $refused]} {
    puts "error: flops without a scan twin: [lrange $refused 0 9]"
    exit 1
}
